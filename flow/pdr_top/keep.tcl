# Repeater registers to keep

# Each partition has a repeater of its own above its north pins. The repeaters' registers are
# equal, and synthesis would merge them into one copy that drives all four partitions, so
# they are kept apart.
setattr -set keep 1 pdr_repeater*/t:$*dff*
select -assert-min 4 pdr_repeater*/a:keep
