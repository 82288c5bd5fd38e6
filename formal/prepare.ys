# Flatten the partition in its harness and make the mutant's copy
# The SRAM macros become ports: their read data is a shared input of both copies, and their
# pins are outputs that the proof compares.
hierarchy -top egress_env
proc
flatten
expose -evert t:RM_*
opt_clean
rename egress_env gold
copy gold gate
