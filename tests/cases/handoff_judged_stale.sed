# Record of judged files in which the top's database has changed since

# Change the first eight digits of the top database's hash
/\/pdr_top\/[a-z]*\/[0-9]_[a-z]*\.odb$/s/^[0-9a-f]\{8\}/00000000/
