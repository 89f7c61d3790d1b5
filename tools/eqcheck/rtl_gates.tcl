# LIBRARIES
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $::env(DESIGN_TOP) {*}$::env(SYNTH_FILES)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# GENERIC GATES
# The build stops once the words are cut into generic gates, before the gates are optimised. eqcheck takes
# word-level cells only in the golden, so the candidate must be in gates.
synthesize -dump blast=$::env(GATES_OUT) -stop_after blast
