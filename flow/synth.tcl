# ------------------------------------------------------------------
# synth.tcl    Yosys synthesis of lbp_tracker to the slow library
# ------------------------------------------------------------------

yosys -import
source flow/config.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build   [env_or BUILD build/$design]
set columns [env_or COLUMNS 16]
set threads [env_or THREADS 4]
set python  [env_or PYTHON python3]
set reports $build/reports
file mkdir $reports

# Parallel ABC runs gave a different netlist from run to run. One ABC
# thread repeats exactly and costs little, since the units map in seconds.
set ::env(YOSYS_MAX_THREADS) 1

# yosys-abc takes COLUMNS as its terminal width. At 8 its prompt wraps, Yosys
# misses the echo that it waits for, and synthesis hangs in ABC.
unset -nocomplain ::env(COLUMNS)

set liberty      $cell_lib(slow)
set liberty_args [list -liberty $liberty]
foreach lib $macro_libs(slow) { lappend liberty_args -liberty $lib }

set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

# Kit cells and macros as black boxes
read_liberty -lib $liberty
foreach lib $macro_libs(slow) { read_liberty -lib $lib }

# RTL in the order of design.json
set rtl_files [exec $python -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang --keep-hierarchy --ignore-assertions -j $threads -D SYNTHESIS \
    --top $design -G COLUMNS=$columns {*}$rtl_files
hierarchy -check -top $design

# Initial values would otherwise reach dfflibmap
setattr -unset init

# Black boxes beyond the clock gate cell and the two SRAMs
set black_boxes [list sg13g2_slgcp_1 $sram_1p $sram_2p]
set unexpected {}
foreach module [tee -q -s result.string select -list-mod =A:blackbox %C %M] {
    if {$module ni $black_boxes} { lappend unexpected $module }
}
if {[llength $unexpected]} {
    error "synth: unexpected black boxes: [lsort -unique $unexpected]"
}

# Latches from always @* and always_latch
set latches [tee -q -s result.string select -list t:\$dlatch t:\$adlatch t:\$dlatchsr]
if {[llength $latches]} {
    error "synth: latches inferred: $latches"
}

# ------------------------------------------------------------------
# Generic synthesis, one module for each unit
# ------------------------------------------------------------------

# Flattening leaves a register's net with the names of every module that it
# passes. Marked, the register's own wire outranks them, and the flip-flop
# keeps its RTL name (u_array.transfer rather than a port of one element).
setattr -set register_output 1 t:\$*dff* %x:+\[Q\] w:* %i

setattr -mod -set keep_hierarchy 1 $design/c:* %M A:blackbox %d
flatten

synth -top $design -run :fine

# Loops, several drivers and undriven nets. An incomplete always_comb comes
# out of read_slang as a loop rather than a latch, so this catches it.
tee -o $reports/synth_rtl_check.txt check -assert

synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------

# Flip-flops named after the register bits
splitnets
renames -wire -suffix _reg t:*DFF*

dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero

# Delay mapping at the clk period, with no buffering and no wire-load
# tables. The tables load a net of a few thousand sinks as if it were never
# buffered, and sizing then chases it. Placement buffers and sizes again.
set period_ps  7407
set abc_script $build/abc.script
set file [open $abc_script w]
puts $file "strash\ndch\nmap -D $period_ps -B 0.9\ntopo\nstime\nupsize -D $period_ps\ndnsize -D $period_ps\nstime"
close $file

set abc_constraints $build/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4\nset_load 20.0"
close $file

abc -script $abc_script -liberty $liberty {*}$dont_use_args \
    -constr $abc_constraints -D $period_ps

# ABC buffers back to wires
set buffer_map $build/buffer_map.v
set file [open $buffer_map w]
foreach size {1 2 4 8 16} {
    puts $file "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $file
techmap -map $buffer_map
opt_clean -purge

# One tie cell for each constant pin
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge

# ------------------------------------------------------------------
# Unit table
# ------------------------------------------------------------------

tee -q -o $reports/synth_units_stat.json stat -json {*}$liberty_args
select $design
write_json -selected $reports/synth_units_top.json
select -clear

# ------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------

setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge

# Ports driven by the same net or by another port
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -q -o $reports/synth_flat_stat.json stat -json {*}$liberty_args
tee -o $reports/synth_stat.txt stat {*}$liberty_args
tee -o $reports/synth_check.txt check -mapped -assert

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

set file [open $build/1_synth.v]
set assigns [regexp -all -line {^\s*assign\s} [read $file]]
close $file
if {$assigns} {
    error "synth: $assigns assign statements in $build/1_synth.v"
}

exec $python scripts/unit_area.py --design $design --columns $columns \
    --top $reports/synth_units_top.json --units $reports/synth_units_stat.json \
    --flat $reports/synth_flat_stat.json \
    --macro-lib [lindex $macro_libs(slow) 0] --macro-lib [lindex $macro_libs(slow) 1] \
    --output $reports/synth_units.txt
