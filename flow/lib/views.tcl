# Timing view of a hardened block at one corner

set corner $::env(CORNER)
set name $::env(DESIGN_NAME)
set out $::env(VIEWS_OUT)
file mkdir $out

# Read the cells of this corner alone
# With several corners loaded, write_timing_model gives every view the slow corner's clock to
# output, which would hide hold misses at the top.
foreach liberty $::env(LIBERTY) {
  puts "reading $liberty"
  read_liberty $liberty
}
read_db $::env(ODB)

# Read the functional constraints without their driving cells
# write_timing_model counts the clock port's driver into every arc, which makes hold at the
# top look better than flat timing. The scan enable stays free, so that the view holds the
# shift paths beside the functional ones.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out/${name}_${corner}.sdc
set sdc_out [open $sdc_file w]
set sdc_folder [file dirname [file normalize $::env(SDC)]]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out [string map [list {[file dirname [info script]]} "{$sdc_folder}"] $line]
  }
}
close $sdc_out
read_sdc $sdc_file
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# Annotate the wires
# A routed block is read with its extraction, and an earlier stage is estimated from placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  puts "No extraction given: estimating parasitics from placement"
  estimate_parasitics -placement
}

# Propagate the built trees, so that the clock arcs hold the block's own insertion
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
} else {
  puts "No clock tree: the view's clock arcs are ideal"
}
set_clock_latency -source 0 [all_clocks]

# Write the view
set liberty_file $out/${name}_${corner}.lib
write_timing_model -library_name ${name}_${corner} $liberty_file

# State the arcs' reference in the library's comment
if {[info exists ::env(LIBERTY_COMMENT)] && $::env(LIBERTY_COMMENT) ne ""} {
  set liberty_in [open $liberty_file]
  set liberty_text [read $liberty_in]
  close $liberty_in
  if {![regsub {comment *: *"";} $liberty_text "comment : \"$::env(LIBERTY_COMMENT)\";" liberty_text]} {
    puts "Error: no library comment in $liberty_file"
    exit 1
  }
  set liberty_out [open $liberty_file w]
  puts -nonewline $liberty_out $liberty_text
  close $liberty_out
}
puts "Wrote $liberty_file"
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/${name}.lef
  puts "Wrote $out/${name}.lef"
}
