# ASAP7 views, shared by yosys and openroad sessions

proc kit_liberty {corner vts} {
    set dir $::kit/lib/NLDM
    set files {}
    foreach vt $vts {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        lappend files $dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAM views are typical only, so every corner reads the same file.
proc kit_macro_liberty {} {
    return [lmap name $::macro_masters { set name $::kit/lib/NLDM/$name.lib }]
}

proc kit_lef {vts} {
    set files [list $::kit/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend files $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach name $::macro_masters {
        lappend files $::kit/lef/$name.lef
    }
    return $files
}

proc rtl_files {} {
    if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
        return $::env(RTL_FILES)
    }
    set handle [open $::root/design.json]
    set text [read $handle]
    close $handle
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
        error "design.json has no files list"
    }
    return [lmap name [regexp -all -inline {"[^"]+"} $list] { file join $::root [string trim $name \"] }]
}
