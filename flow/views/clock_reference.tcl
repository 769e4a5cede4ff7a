source [file dirname [info script]]/views.tcl

# The early and late clock arrival of every register, and the register that the sign-off's
# budgets count from at this corner, so that one reference register can be chosen for every corner
set corner $::env(VIEWS_CORNER)
load_block $corner $::env(VIEWS_SDC) 1

proc rising_arrival {pin clock side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set found [dict filter $times script {key time} {expr {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"}}]
  if {[dict size $found] != 1} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values $found] 0]]
}

set out [open $::env(VIEWS_TABLE) w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {[dict size $means] != 1} {
    error "$name: [dict size $means] corners of clock arrivals, expected one"
  }
  set count 0
  dict for {pin corners} $pins {
    set early [rising_arrival $pin $name min]
    set late [rising_arrival $pin $name max]
    if {$early eq "" || $late eq ""} continue
    puts $out [format "pin %s %s %.6f %.6f" $name [get_full_name $pin] $early $late]
    incr count
  }
  lassign [at_mean_arrival $name] - - - chosen
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  puts $out [format "chosen %s %s %.6f" $name [get_full_name $chosen] $mean]
  puts "views: $name at $corner, mean arrival [format %.4f $mean] ns over $count registers, nearest [get_full_name $chosen]"
}
close $out
