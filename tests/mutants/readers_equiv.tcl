yosys -import

set copies $::env(MUTANTS_COPIES)/readers
set sources [list $copies/head_readers.sv $::env(READERS_CTRL)/replay_ctrl.sv $copies/csr.sv $copies/clock_gate.sv]

# GOLD AND GATE
# Gold reads the type as the head holds it, gate reads 0 while msg_valid is low
foreach {design masked} {gold 0 gate 1} {
  read_slang --top head_readers -G MASKED=$masked {*}$sources
  hierarchy -check -top head_readers
  yosys proc
  flatten
  memory
  async2sync
  opt_clean
  yosys rename head_readers $design
  design -stash $design
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# EQUIVALENCE
# The type itself and its alias inside replay_ctrl differ by construction and stay unmatched
equiv_make -blacklist $copies/blacklist.txt gold gate equiv
hierarchy -top equiv

# Every register and output of gold must meet its gate copy in an $equiv cell. What is left
# over may only be an input or a name of the blacklist.
tee -q -o $copies/unmatched.txt select -list equiv/w:*_gold equiv/w:$* %d equiv/t:\$equiv %ci:+\[A\] %d
tee -q -o $copies/inputs.txt select -list equiv/i:*
proc lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string trim $text] "\n"]
}

set allowed [lines $copies/blacklist.txt]
foreach line [lines $copies/inputs.txt] {
  lappend allowed [string range $line [string length equiv/] end]
}
foreach line [lines $copies/unmatched.txt] {
  set name [regsub {^equiv/(.*)_gold$} $line {\1}]
  if {$line ne "" && $name ni $allowed} {
    error "readers: $name of gold has no equivalence point"
  }
}

equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
