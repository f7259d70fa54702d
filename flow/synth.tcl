# Synthesis of one level with yosys and read_slang
yosys -import

set design $::env(DESIGN)
set out $::env(LEVEL_DIR)
set slow_lib $::env(SLOW_STDCELL_LIB)

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib {*}$::env(MACRO_SLOW_LIBS)

# Hardened partitions stay empty boxes at the top
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS \
    -y $::env(RTL_DIR) --libext .sv]
foreach module $::env(BLACKBOX_MODULES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args $::env(RTL_DIR)/$design.sv
setattr -unset init

hierarchy -check -top $design

# RTL files this level uses, for the make stamp
set files {}
foreach module [tee -q -s result.string select -list-mod *] {
    set file $::env(RTL_DIR)/[lindex [split $module \$] 0].sv
    if {[file exists $file] && $file ni $files} {
        lappend files $file
    }
}
set file [open $out/synth.files w]
puts $file [join [lsort $files] \n]
close $file
if {$::env(BLACKBOX_MODULES) ne ""} {
    foreach module $::env(BLACKBOX_MODULES) {
        select -module $module
        setattr -mod -set blackbox 1
        select -clear
    }
}

# Keep every RTL module as a module of its own
synth -top $design -run :fine
keep_hierarchy
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:

chformal -remove
delete t:\$print

# Cells take the names of the registers and wires they drive
yosys rename -wire
opt -purge

techmap -map $::env(PLATFORM_DIR)/cells_latch.v

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# The stock delay script maps for speed on this kit, which matters at 7.272 ns.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -script $::env(ABC_SCRIPT) -liberty $slow_lib {*}$dont_use -constr $constraints \
    -D $::env(CLOCK_PERIOD_PS)

# A hardened partition is placed as a cell, which carries no parameters
foreach module $::env(BLACKBOX_MODULES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out/synth_check.txt check
set stat_libs [list -liberty $slow_lib]
foreach lib $::env(MACRO_SLOW_LIBS) {
    lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
