# LIBRARIES
# The slow corner is read first, so it sets the units, and the macro's view comes last.
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(SRAM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

# Without the LEF the library's wire load model is used, which doubles the area of a block this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef

set_thread_count $::env(SYNTH_THREADS)

# CELLS
# Plain flip-flops only, so that every register has an sg13g2_sdfrbp_1 twin for the scan swap after the
# floorplan.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
read_rtl -top $::env(DESIGN_TOP) {*}$::env(SYNTH_FILES)

# HIERARCHY
# Each band stays a module, so that every cell of the flat netlist carries its band in its name and the
# floorplan can hold a band to its row.
set_keep_hierarchy dre_band

# REGISTERS
# Registers keep their names, and constant or equal ones stay, so that the layout can be proved against the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# The RTL places every clock gate with its test enable on scan_en. Gates inferred here would have their test
# enable tied low and stop the chains, so none are added.
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An enable that synthesis proves constant would otherwise remove its gate.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "Kept [llength $clock_gates] clock gates"

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
set out $::env(SYNTH_OUT)
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths -noattr $out/dre.v
