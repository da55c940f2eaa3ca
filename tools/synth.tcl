# gatesyn script for both levels, run as: gatesyn tools/synth.tcl
# The make include passes the design through SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The standard cells come first and set the units. Macro views follow, the
# SRAM last.
read_liberty $::env(SYNTH_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Barred: IO pads, which would serve as buffers, the bus keeper, the clock
# gate without a test enable, a flop that the platform bars, three-state
# drivers, and the scan flops, which layout puts in for every flop.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers
# Every register of the RTL keeps its own flop, name and polarity, so that
# sign-off's RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates
# Kept as instantiated, also where an enable would let synthesis drop one.
set gates [get_cells -quiet -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# reset bypass muxes
set bypasses [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $bypasses] > 0} {
  set_dont_touch $bypasses
}
puts "reset bypass muxes kept: [llength $bypasses]"

# registers kept apart
# One call per register: each copy keeps its own flop and fan-in, placed
# later at its own tile's pins.
foreach pattern $::env(SYNTH_APART) {
  set apart 0
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if {[get_property $cell ref_name] eq "register"} {
      set_dont_touch $cell
      incr apart
    }
  }
  if {$apart == 0} {
    error "no register matches $pattern"
  }
  puts "registers kept apart by $pattern: $apart"
}

synthesize -stages $out/stages
report_results
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_reference $out/reference.v
