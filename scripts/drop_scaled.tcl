proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc read_powers {path} {
    set powers [dict create]
    set input [open $path]
    gets $input header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
        error "$path has no instance and total_w columns"
    }
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        dict set powers [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
    }
    close $input
    return $powers
}

if {[catch {
    set db_file [setting DROP_DB]
    set net_name [setting DROP_NET]
    set power_file [setting DROP_POWER]
    set limits_files [setting DROP_LIMITS]
    set blocks [setting DROP_BLOCKS none]
    set scale [expr "double([setting DROP_SCALE 1.0])"]
    set supply [expr {double([setting DROP_SUPPLY_V 0.7])}]
    set sources_file [setting DROP_SOURCES none]
    set source_size [setting DROP_SOURCE_SIZE_UM 1.5]
    set voltage_file [setting DROP_VOLTAGE_FILE]
    set result_file [setting DROP_RESULT]
    set rc_file [setting DROP_RC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    file delete -force $result_file

    # memory powers of the limits
    # Each memory instance gets its macro_mw on top of its own power, as in
    # sign-off, and only this part is scaled.
    set macro_watts [dict create]
    foreach path $limits_files {
        set input [open $path]
        set text [read $input]
        close $input
        if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text -> table]} {
            error "no macro_mw in $path"
        }
        foreach {-> cell milliwatts} [regexp -all -inline {([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)} $table] {
            dict set macro_watts $cell [expr {$milliwatts * 1e-3 * $scale}]
        }
    }

    # hardened blocks
    # A block draws its own run's total over its supply pins, with its own
    # memories' macro_mw added and scaled like the rest.
    set block_watts [dict create]
    if {$blocks ne "none"} {
        foreach {master path} $blocks {
            set sum 0.0
            dict for {name entry} [read_powers $path] {
                lassign $entry cell watts
                set sum [expr {$sum + $watts}]
                if {[dict exists $macro_watts $cell]} {
                    set sum [expr {$sum + [dict get $macro_watts $cell]}]
                }
            }
            dict set block_watts $master $sum
        }
    }

    read_db $db_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name in $db_file"
    }

    # layer resistances
    # The kit gives ohms per micron of a routing layer at its minimum width and
    # ohms per via cut, in kilo-ohms. M8 and M9 have no value there, so they
    # take M7's sheet resistance and V9 takes V8's.
    set input [open $rc_file]
    set text [read $input]
    close $input
    foreach {-> kind layer_name kilohms} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set layer [$tech findLayer $layer_name]
        if {$kind eq "layer"} {
            set width_um [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
            $layer setResistance [expr {$kilohms * 1000.0 * $width_um}]
        } else {
            $layer setResistance [expr {$kilohms * 1000.0}]
        }
    }
    foreach {layer_name like} {M8 M7 M9 M7 V9 V8} {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getResistance] <= 0.0} {
            $layer setResistance [[$tech findLayer $like] getResistance]
        }
    }

    foreach other [$block getNets] {
        switch [$other getSigType] {
            POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
            GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0.0 }
        }
    }

    # instance powers
    set powers [read_powers $power_file]
    set total 0.0
    set memories [dict create]
    set missing 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $block_watts $master]} {
            set watts [dict get $block_watts $master]
        } elseif {[dict exists $powers $name]} {
            set watts [lindex [dict get $powers $name] 1]
        } else {
            incr missing
            continue
        }
        if {[dict exists $macro_watts $master]} {
            set watts [expr {$watts + [dict get $macro_watts $master]}]
            dict set memories $name 1
        }
        set total [expr {$total + $watts}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
    puts "instances without power: $missing, memories: [dict size $memories], total [format %.4f [expr {$total * 1e3}]] mW"
    if {[dict size $memories] == 0} {
        error "no memory instance of [dict keys $macro_watts] in $db_file"
    }

    # feed points
    # Without a source file the net is fed over its own block pins. Bumps are
    # modelled as squares the width of the M9 strap they sit on.
    set options {}
    if {$sources_file ne "none"} {
        set input [open $sources_file]
        set text [read $input]
        close $input
        set pattern [string map [list NET $net_name] {sources\.NET\s*=\s*(\[[^\n]*)}]
        if {![regexp $pattern $text -> list_text]} {
            error "no sources.$net_name in $sources_file"
        }
        set vsrc_file [file rootname $result_file].vsrc
        set output [open $vsrc_file w]
        set count 0
        foreach {-> layer_name x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list_text] {
            puts $output "$x,$y,$source_size,[expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]"
            incr count
        }
        close $output
        puts "feed points: $count from $sources_file"
        if {$count == 0} {
            error "sources.$net_name in $sources_file is empty"
        }
        lappend options -vsrc $vsrc_file
    }

    analyze_power_grid -net $net_name -voltage_file $voltage_file {*}$options

    # worst drop over all pins and over the memories' pins
    set input [open $voltage_file]
    gets $input header
    set worst 0.0
    set memory_worst 0.0
    set pins 0
    while {[gets $input line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {[$net getSigType] eq "POWER" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
        }
        if {$drop > $memory_worst && [dict exists $memories [string map {\\ {}} [lindex $fields 0]]]} {
            set memory_worst $drop
        }
        incr pins
    }
    close $input
    if {$pins == 0} {
        error "no pin voltages in $voltage_file"
    }

    set output [open $result_file w]
    puts $output [format "%s %s scale=%.6f power_mw=%.4f worst_mv=%.4f worst_pct=%.4f memory_mv=%.4f pins=%d" \
        [$block getName] $net_name $scale [expr {$total * 1e3}] [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $supply}] [expr {$memory_worst * 1e3}] $pins]
    close $output
} message]} {
    puts "Error: $message"
    exit 1
}
