# ------------------------------------------------------------------
# lbp_tracker_eco.toml    Sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------

include = "signoff/lbp_tracker.common.toml"
design  = "design.json"

[files]
synth = "build/lbp_tracker/1_synth.v"
odb   = "build/lbp_tracker_eco/final.odb"
gds   = "build/lbp_tracker_eco/final.gds"

# ------------------------------------------------------------------
# Corners of the updated kit
# ------------------------------------------------------------------

# Standard-cell Liberty without the banned cells and extraction rules
# with 10% more capacitance on Metal1 to TopMetal1, both built by
# make kit from the installed kit. The SRAM views are unchanged. The
# banned cells' own views, under a library name of their own, are read
# beside them only so that the frozen netlist can be compared with the
# ECO's; the ECO netlist holds none of those cells (eco_changes.py).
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
# Frozen database
# ------------------------------------------------------------------

# Placement is not kept: banned cells give way to wider ones, which are
# legalized, and hold repair adds buffers. scripts/eco_changes.py holds
# those changes to 4% of the instances.
[frozen]
start  = "build/lbp_tracker/final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "logic"]
reason = "the kit-update ECO keeps the outline, every pin, the ports and the logic of the frozen database"
