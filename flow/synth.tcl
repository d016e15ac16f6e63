source flow/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set synth_libs [corner_libs $synth_corner $synth_vts]
set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as black boxes
foreach lib [corner_libs $synth_corner {L R SL}] {
  yosys read_liberty -lib $lib
}

# rtl
set slang_args [list --top $design --threads $::env(YOSYS_THREADS) --best-effort-hierarchy]
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
  lappend slang_args -D $define
}
lappend slang_args -I rtl
set black_boxes [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : ""}]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# adders get a kogge-stone carry tree, because the default ripple carry sets the
# longest paths of the branch metrics

# count by module
# a mapping that keeps the hierarchy, for the report only, because the flat netlist below
# comes out about a tenth smaller
set abc_delay [expr {[info exists ::env(ABC_DELAY)] ? $::env(ABC_DELAY) : 1250}]
yosys design -save elaborated
yosys synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
yosys dfflibmap {*}$lib_args {*}$dont_use_args
yosys abc -D $abc_delay {*}$lib_args {*}$dont_use_args
yosys opt_clean -purge
yosys tee -q -o $out_dir/synth_modules.rpt stat {*}$lib_args
yosys design -load elaborated

# flat synthesis, with the partition kept whole at the top
yosys flatten
yosys synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
yosys opt -purge
yosys dfflibmap {*}$lib_args {*}$dont_use_args
yosys opt
yosys setundef -zero
yosys abc -D $abc_delay {*}$lib_args {*}$dont_use_args
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
yosys insbuf -buf $buffer_cell A Y

# the black box's own local parameters come out on its instances, and the timer's netlist
# reader takes no parameters
foreach module $black_boxes {
  yosys tee -q -o $out_dir/black_box.il dump t:$module
  set file [open $out_dir/black_box.il]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  foreach name [lsort -unique $names] {
    yosys setparam -unset $name t:$module
  }
}

# reports and netlist
yosys tee -o $out_dir/synth_check.rpt check -assert -mapped
yosys tee -o $out_dir/synth_area.rpt stat {*}$lib_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
