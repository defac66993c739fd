# Wire parasitics of the estimates after placement
# The platform's values were fitted on other designs. Against sign-off's
# extraction of this partition's routed layout, they give Metal5 half its
# capacitance and Metal2 to Metal5 two to six times their resistance, and vias a
# tenth of the kit's resistance. The values below are fitted per layer to that
# extraction (run r15), and each corner's capacitance is scaled as sign-off
# scales it.
set layers {
  Metal2 0.44 0.150
  Metal3 0.44 0.146
  Metal4 0.44 0.144
  Metal5 0.44 0.165
}

# Units: ohm and fF per um, ohm a cut. Layers left out keep the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner scale} $::env(LINK_RC_SCALE) {
  if { [lsearch -exact $::env(CORNERS) $corner] < 0 } {
    continue
  }
  foreach {layer ohms farads} $layers {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms / 1000.0}] \
      -capacitance [expr {$farads * $scale / 1000.0}]
  }
  foreach {via ohms} $::env(LINK_VIA_OHMS) {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
  foreach kind {-signal -clock} {
    set_wire_rc -corner $corner $kind -resistance [expr {0.44 / 1000.0}] -capacitance [expr {0.15 * $scale / 1000.0}]
  }
}
