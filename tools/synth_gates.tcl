# Synthesis of one level into generic gates, for the RTL equivalence with an earlier release. No cell
# library is mapped, so every register keeps its name and its polarity and pairs with the reference by
# name. The make file passes SYNTH_TOP, SYNTH_FILES, SYNTH_NETLIST and optional SYNTH_BLACKBOXES,
# SYNTH_LIBS (macro views), SYNTH_RESETS and SYNTH_THREADS.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Libraries
read_liberty [setting LIB_SLOW]
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_thread_count [setting SYNTH_THREADS 4]

# Registers as the RTL names them; kept hierarchies are flattened, since the checker reads one module
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -ignore_keeps
set_reset_inputs [setting SYNTH_RESETS rst_n]

# Sources
set options [list -top [setting SYNTH_TOP]]
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}[setting SYNTH_FILES]

# The last stage before cells are mapped
synthesize -dump expand=[setting SYNTH_NETLIST] -stop_after expand
