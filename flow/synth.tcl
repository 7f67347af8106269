# Yosys synthesis of one level to ASAP7 LVT cells at the SS corner
yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set libs $::env(SYNTH_LIBS)

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells that the RTL instantiates (ICG, synchronizer flops) come in as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Elaborate
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Registers behind a keep wire are copies of one another, placed apart on
# purpose, and the coarse passes would merge them
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# Coarse synthesis
synth -top $top -run :fine

# Flat mapping
flatten
synth -top $top -run fine:check
opt -purge
# Registers take the names of the signals that they hold, so that paths can be read
yosys rename -wire {t:$_*DFF*}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/1_synth.check.rpt check -mapped
tee -q -o $out/1_synth.stat.rpt stat {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# Cell counts per unit: the same mapping on an elaboration that keeps the
# hierarchy. slang flattens by default and its --keep-hierarchy is marked
# experimental, so a failure here only loses the report.
if {$::env(SYNTH_UNIT_REPORT)} {
  design -reset
  read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
  if {[catch {
    read_slang {*}$slang_args --keep-hierarchy {*}$::env(RTL_FILES)
    setattr -unset init
    hierarchy -check -top $top
    synth -top $top -run :check
    opt -purge
    dfflibmap {*}$lib_args {*}$dont_use_args
    opt
    setundef -zero
    abc -D $::env(CLOCK_PERIOD_PS) -constr $out/abc.constr {*}$lib_args {*}$dont_use_args
    opt_clean -purge
    tee -q -o $out/1_synth.units.rpt stat {*}$lib_args

    # Summary of the units one level below the top, clock gates aside
    set file [open $out/1_synth.units.rpt]
    set text [read $file]
    close $file
    set summary [open $out/1_synth.units.txt w]
    puts $summary [format "%-24s %8s %10s" unit cells area_um2]
    set table [string range $text [string first "=== design hierarchy ===" $text] end]
    set seen 0
    foreach line [split $table "\n"] {
      if {[regexp {^\s+(\d+)\s+([0-9.E+]+) (\s*)(\S+)$} $line -> cells area indent name]} {
        if {!$seen} {
          set name "$name (total)"
        }
        set seen 1
        if {$indent eq "" && ![string match clock_gate* $name]} {
          regsub {\$.*$} $name {} unit
          puts $summary [format "%-24s %8d %10.1f" $unit $cells $area]
        }
      } elseif {$seen} {
        break
      }
    }
    close $summary
  } message]} {
    puts "unit report not written: $message"
    set file [open $out/1_synth.units.rpt w]
    puts $file "unit report not written: $message"
    close $file
  }
}
