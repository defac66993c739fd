# Parasitic annotation shared by the clock tree report and flat timing

# Driver pins and ports with loads whose net has no parasitics. Unloaded
# outputs, such as unused SRAM ports and the tree's balancing loads, do not matter.
proc unannotated_drivers { } {
  sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
      continue
    }
    if { [get_pins -quiet $name] != "" } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if { $net == "" || $net == "NULL" } {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] } {
      lappend found $name
    }
  }
  return $found
}
