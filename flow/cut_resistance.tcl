# Resistance of the cut layers for extraction
# The technology LEF gives the cut layers no resistance, so the extractor would count every via as a short. The
# platform's RC settings hold each via's resistance in kilohms; set it on the technology's cut layers in ohms.

proc set_cut_resistance {platform_dir} {
    set path [file join $platform_dir setRC.tcl]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set tech [ord::get_db_tech]
    set count 0
    foreach {- layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} $text] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
            error "cut_resistance: $layer in $path is no cut layer of the technology"
        }
        $cut setResistance [expr {$kilohms * 1000.0}]
        incr count
    }
    if {!$count} {
        error "cut_resistance: no via resistance in $path"
    }
    puts "cut_resistance: set the resistance of $count cut layers from [file tail $path]"
}
