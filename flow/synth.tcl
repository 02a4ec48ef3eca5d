# Synthesis

yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set flop_lib $::env(FLOP_LIB)
set map_libs $::env(MAP_LIBS)
set dont_use $::env(DONT_USE)
set period_ps $::env(CLOCK_PERIOD_PS)

# Read cell and macro views as black boxes
puts "synth: reading libraries"
foreach lib [concat $map_libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
puts "synth: reading RTL of $top"
set slang_args [list --top $top]
foreach param $::env(PARAMS) {
  lappend slang_args -G $param
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map to generic gates
# Adders stay plain gates for abc, because the platform's FA and HA map is slow at this clock.
puts "synth: generic synthesis"
synth -top $top -flatten -noabc
opt -purge

# Name registers after their outputs
# Single-bit names make the sign-off equivalence pair registers by name.
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops without DFFHQx4
puts "synth: mapping flops"
set flop_dont_use [list]
foreach pattern $dont_use {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt_clean

# Map logic for the clock period
puts "synth: mapping logic at $period_ps ps"
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr

set abc_args [list -D $period_ps -constr $constr_file]
foreach lib $map_libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$flop_dont_use
opt_clean -purge

# Tie constants and buffer port feedthroughs
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)
opt_clean -purge
check -assert

# Write the netlist and its statistics
puts "synth: writing $out_dir/synth.v"
set stat_args [list]
foreach lib [concat $map_libs $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v

# Drop parameters from black-box instances
# OpenROAD's netlist reader takes none, and the partitions are built with their defaults.
if {[llength $::env(BLACKBOXES)] > 0} {
  set netlist [open $out_dir/synth.v]
  set lines [split [read $netlist] \n]
  close $netlist
  set kept [list]
  set module ""
  set count 0
  foreach line $lines {
    if {$module eq "" && [regexp {^  (\S+) #\($} $line -> name] && $name in $::env(BLACKBOXES)} {
      set module $name
    } elseif {$module ne "" && [regexp {^  \) (\S+) \($} $line -> instance]} {
      lappend kept "  $module $instance ("
      set module ""
      incr count
    } elseif {$module eq ""} {
      lappend kept $line
    }
  }
  set netlist [open $out_dir/synth.v w]
  puts $netlist [join $kept \n]
  close $netlist
  puts "synth: parameters dropped from $count black-box instances"
}

# Compare with the planned size
set stat [open $out_dir/synth_stat.txt]
set text [read $stat]
close $stat
if {![regexp -line {^\s+(\d+)\s+\S+\s+cells$} $text -> cells] || ![regexp {Chip area for module '\\[^']+': ([\d.]+)} $text -> area]} {
  error "synth: no cell count or area in $out_dir/synth_stat.txt"
}
puts [format "synth: %s has %d cells (estimate %d) and %.1f um2 of cells and macros" $top $cells $::env(CELL_ESTIMATE) $area]
