# ------------------------------------------------------------------
# config.tcl    Kit paths and design settings shared by all stages
# ------------------------------------------------------------------

set design          lbp_tracker
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir        $kit_dir/sg13g2_sram

set sram_1p         RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_2p         RM_IHPSG13_2P_256x32_c2_bm_bist

# ------------------------------------------------------------------
# Views by corner
# ------------------------------------------------------------------

set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs      [list $sram_dir/lef/$sram_1p.lef $sram_dir/lef/$sram_2p.lef]

set corner_names    {slow fast typ}
set cell_lib(slow)  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)   $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C
set macro_suffix(typ)  typ_1p20V_25C

foreach corner $corner_names {
    set macro_libs($corner) [list \
        $sram_dir/lib/${sram_1p}_$macro_suffix($corner).lib \
        $sram_dir/lib/${sram_2p}_$macro_suffix($corner).lib]
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

set rc_script       $platform_dir/setRC.tcl
set rcx_rules       $platform_dir/rcx_patterns.rules

# The late kit update, built by make kit, takes the place of the cell
# Liberty, the placement and routing RC and the extraction rules in the
# sessions that set KIT. The frozen database is built without it.
if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    foreach corner $corner_names {
        set cell_lib($corner) $::env(KIT)/lib/[file tail $cell_lib($corner)]
    }
    set rc_script   $::env(KIT)/setRC.tcl
    set rcx_rules   $::env(KIT)/rcx_patterns.rules
}
