# Partition wire parasitics

# The values are fitted to sign-off's slow-corner extraction of the routed partition (run
# record r16). The platform's values are read first for the layers that are not set here.
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers for global-route estimates
# The extraction gives 0.44 ohm/um on Metal2 to Metal5. Global-route estimates count more vias
# than the router makes, so the metal and the cuts are set a little low to match the
# extracted resistance and delay of the nets.
set layers {
  Metal2 0.42E-03 0.139E-03
  Metal3 0.42E-03 0.194E-03
  Metal4 0.42E-03 0.198E-03
  Metal5 0.42E-03 0.205E-03
}
foreach {layer resistance capacitance} $layers {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Wires for placement estimates
# These include the detour and coupling of routed nets over 100 um, where wire delay counts.
set_wire_rc -signal -resistance 1.6E-03 -capacitance 0.215E-03
set_wire_rc -clock -resistance 1.9E-03 -capacitance 0.19E-03

# Vias
# Sign-off extracts 20 ohms a cut on Via1 to Via4 (the platform has 2).
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 17.0E-03
}
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# Scale capacitance at the fast corner
# Sign-off's fast extraction has 0.88 of the typical capacitance, and its slow one 1.12.
if {[sta::find_scene fast] ne "NULL"} {
  set scale [expr {0.88 / 1.12}]
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner fast -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner fast -signal -resistance 1.6E-03 -capacitance [expr {0.215E-03 * $scale}]
  set_wire_rc -corner fast -clock -resistance 1.9E-03 -capacitance [expr {0.19E-03 * $scale}]
}
