# Typical timing model that carries the slow corner's voltage

# Set the library's voltage to the slow corner's
s/^\( *nom_voltage *: *\)[0-9.]*;/\11.08;/
