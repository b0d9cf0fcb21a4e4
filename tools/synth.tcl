# Synthesis of brg_chip at the slow corner, run from the project's root by tools.mk

source flow/settings/kit.tcl
set build $::env(BRG_BUILD)
set_thread_count $::env(BRG_THREADS)

foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs

# Cells left to the designer and the flow
# Pads are placed by name in brg_chip, scan flops come from the flow's swap, and clock gates only
# through the clk_gate wrapper.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# Registers keep their RTL names and polarity, so that sign-off can compare them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bits of unpacked arrays are counted over the whole array, and reads past an array's end take the
# values that Yosys gives, as the sign-off command's reading of the RTL does. With the defaults its
# rtl check paired none of 582 registers of tag_xlate and rdy_sched, and judged unreachable states
# of the SV-276 reads differently.
read_rtl -arrays bits -undefined yosys68 -top brg_chip {*}$::env(BRG_RTL)
read_sdc -read_dir /opt/signoff constraints/brg_func.sdc

synthesize -stages $build/synth_stages
report_results > $build/synth_results.rpt
report_cell_usage -flat > $build/synth_cells.rpt
report_checks -path_count 20 > $build/synth_paths.rpt
write_netlist $build/synth.v
