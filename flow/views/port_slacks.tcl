# The worst setup and hold slack at every port, in the sign-off's form (the routed database and
# the block's own SDC with the sign-off's helper) or as delivered (a bare timer with the
# delivered netlist, SPEF and SDC and the kit's Liberty files)
set form $::env(VIEWS_FORM)
set corner $::env(VIEWS_CORNER)

if {$form eq "signoff"} {
  source [file dirname [info script]]/views.tcl
  load_block $corner $::env(VIEWS_SDC) 1
} elseif {$form eq "delivered"} {
  # Only the kit's Liberty files are taken from the project's settings
  source [file dirname [info script]]/views.tcl
  foreach file [dict get $views_liberty $corner] {
    read_liberty $file
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design mfec
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  foreach name {at_mean_arrival mean_clock_arrival ::ord::get_db} {
    if {[info commands $name] ne ""} {
      error "$name is defined, so the session is not bare"
    }
  }
} else {
  error "unknown form '$form'"
}

# PORT SLACKS
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set out [open $::env(VIEWS_TABLE) w]
set count 0
foreach port [concat [get_ports [all_inputs]] [get_ports [all_outputs]]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set row $name
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend row [expr {abs($slack) > 1e20 ? "none" : [format %.4f $slack]}]
  }
  puts $out [join $row " "]
  incr count
}
close $out
puts "slacks $form $corner: $count ports from [file tail $::env(VIEWS_SDC)]"

# CONSTRAINTS AS READ
write_sdc -no_timestamp -digits 6 $::env(VIEWS_CONSTRAINTS)
