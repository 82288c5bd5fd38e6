# Typical timing model that carries the slow corner's voltage and no stated reference

# Set the library's voltage to the slow corner's
s/^\( *nom_voltage *: *\)[0-9.]*;/\11.08;/

# Empty the library comment
s/^\( *comment *: *\)"[^"]*";/\1"";/
