# ------------------------------------------------------------------
# lbp_tracker_metal.toml    Sign-off configuration of revision 1.2,
#                           the metal-only ECO on the kit-update ECO
# ------------------------------------------------------------------

include = "signoff/lbp_tracker.common.toml"

# The revision's RTL and benches: a copy of the sources with eco/rev12.patch
# applied, built by make (make revision)
design  = "build/lbp_tracker_metal/rev/design.json"

[files]
synth = "build/lbp_tracker_metal/1_synth.v"
odb   = "build/lbp_tracker_metal/final.odb"
gds   = "build/lbp_tracker_metal/final.gds"

# ------------------------------------------------------------------
# Corners of the updated kit, as for the kit-update ECO
# ------------------------------------------------------------------

# The banned cells' own views are read beside them since the revision is
# synthesised by the frozen flow, whose netlist holds some of those cells.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/kit/banned/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "build/kit/rcx_patterns_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/kit/banned/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/kit/banned/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "build/kit/rcx_patterns_fast.rules"

# ------------------------------------------------------------------
# Kit-update ECO database
# ------------------------------------------------------------------

# A metal-only change: every instance, fill included, stays where it is
# with its master; only spare cells are connected, their ties cut and
# loads moved. The fix's new wires lie on Metal1 to Metal3 with Via1 and
# Via2. A held wire that blocks the fix and reaches no higher than Metal4
# is routed again on those layers, so Via3 and Metal4 can lose pieces;
# every layer from Via4 up stays as it was.
[frozen]
start  = "build/lbp_tracker_eco/final.odb"
keep   = ["base_layers", "clock_tree", "outline", "pins", "pin_order", "ports"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the metal ECO routes its nets on Metal1 to Metal3 with Via1 and Via2, and keeps the wires of changed nets that reach higher with taps on Metal2 or Metal3, so every wire from Via3 up stays and five masks change"
