# ----------------------------------------------------------------------------
# synth.tcl : synthesis of frx at the slow corner
# ----------------------------------------------------------------------------
# Words: output folder, then the RTL files in design order.

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set root      [pwd]
set platform  $env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set_thread_count 4

# ---------------------------------------------------------------- libraries
# RVT is the base flavour. LVT and SLVT are taken by timing alone, and the
# leakage price keeps SLVT to a few percent of the cells, far inside the
# limit of 32%.
foreach vt {R L SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells barred: the platform's weak sizes, scan flops and latches (layout adds
# them), and flops without a scan twin. Flops stay RVT, so that layout swaps
# each for the SDFH of the same flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQ*
              DFFHQN*_ASAP7_75t_L DFFASRHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ---------------------------------------------------------------- design
read_rtl -top frx {*}$rtl_files

# Registers pair by name with the RTL, each storing its own value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A four-state simulation of the netlist must show no unknown where the RTL
# has a value: resets clear unknowns, and choices whose arms agree keep that
# value under an unknown select (such as the read select of the bank slices).
set_reset_gates -where_needed
set_design_rules -needed_arms

# The beat FIFO keeps up to 8 entries of 520 bits in flops.
set_memory_limit 4160

# Units stay apart in the cell names, with logic optimised across them.
set_keep_hierarchy -all -across

link_design

# Clock gates stay as placed, also where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# ---------------------------------------------------------------- constraints
# The reset bound of apb_pready ends at the port's driver, which is not built
# before synthesize; the constraints leave it out when told so.
set sdc_before_mapping 1
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clocks arrive as given here. A latency above 0 keeps the estimate of the
# tree behind each clock gate, which the gate's enable must beat.
set_clock_latency 1.0 [all_clocks]

# ---------------------------------------------------------------- build
file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/frx.v

# ---------------------------------------------------------------- reports
report_results            > $out_dir/results.txt
report_estimate           > $out_dir/estimate.txt
report_cell_usage -flat   > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check         > $out_dir/self_check.txt

# Cells by unit, from the first level of each instance name, and by flavour
set netlist [open $out_dir/frx.v]
set counts [dict create]
set flavours [dict create RVT 0 LVT 0 SLVT 0]
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\?\S+)\s+\($} $line -> cell name]} continue
    if {$cell eq "module"} continue
    set path [split [string trimleft $name \\] .]
    dict incr counts [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr flavours [dict get {R RVT L LVT SL SLVT} $flavour]
    }
}
close $netlist

set report [open $out_dir/units.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d" $unit [dict get $counts $unit]]
    incr total [dict get $counts $unit]
}
puts $report [format "%-16s %8d" total $total]
dict for {flavour count} $flavours {
    puts $report [format "%-16s %8d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
