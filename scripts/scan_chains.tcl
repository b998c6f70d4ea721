# Scan chain trace of a flat netlist, from each scan_out back to its scan_in
# Usage: tclsh scripts/scan_chains.tcl NETLIST CHAIN_FILE METRICS|- MODEL_FILE...

lassign $argv netlist chain_file metrics
set model_files [lrange $argv 3 end]
set clk_chains 16
set chains 17

proc fail_run {message} {
    puts "scan trace: $message"
    exit 2
}

proc read_file {path} {
    if {![file readable $path]} {
        fail_run "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# A net is named as written, escaped names with their backslash and without the
# closing blank, so that \a[0] and bit 0 of bus a stay apart.
proc net_names {expression} {
    set names {}
    foreach token [regexp -all -inline {\\\S+|[^\s,{}]+} $expression] {
        lappend names $token
    }
    return $names
}

# output pins of every model
foreach path $model_files {
    set module ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
            set output_pins($module) {}
        } elseif {$module ne "" && [regexp {^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;/]*)} $line -> list]} {
            foreach pin [split $list ,] {
                if {[string trim $pin] ne ""} {
                    lappend output_pins($module) [string trim $pin]
                }
            }
        }
    }
}

# netlist
set text [read_file $netlist]
regsub -all {//[^\n]*} $text {} text
if {[regexp -all {\mmodule\s} $text] != 1} {
    fail_run "$netlist must hold exactly one module (a flat netlist)"
}
set header_end [string first ");" $text]
set body_end [string last "endmodule" $text]
if {$header_end < 0 || $body_end < $header_end} {
    fail_run "no module body in $netlist"
}
set body [string range $text [expr {$header_end + 2}] [expr {$body_end - 1}]]

set instance_count 0
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
        if {$kind ne "input"} continue
        foreach name [net_names $names] {
            if {$msb eq ""} {
                set input_port($name) 1
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                set input_port($name\[$bit\]) 1
            }
        }
        continue
    }
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
        set driver($target) [list assign $source]
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master instance connections]} {
        fail_run "cannot read the statement '[string range $statement 0 80]'"
    }
    if {![info exists output_pins($master)]} {
        fail_run "no model for cell $master (instance $instance)"
    }
    set master_of($instance) $master
    incr instance_count
    foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)} $connections] {
        set names [net_names $expression]
        set pin_net($instance,$pin) [lindex $names 0]
        if {$pin in $output_pins($master)} {
            foreach name $names {
                set driver($name) [list $instance $pin]
            }
        }
    }
}

# net on a pin, empty when the pin is left open
proc pin_net_of {instance pin} {
    global pin_net
    if {[info exists pin_net($instance,$pin)]} {
        return $pin_net($instance,$pin)
    }
    return ""
}

# The source of a net through buffers, inverters and, for clocks, clock gates, as
# {kind where inversions} with kind port, pin, constant, undriven or loop.
proc source_of {net {through_gates 0}} {
    global driver master_of input_port
    set inversions 0
    for {set step 0} {$step < 256} {incr step} {
        if {[regexp {^\d+'[bh]} $net]} {
            return [list constant $net $inversions]
        }
        if {[info exists input_port($net)]} {
            return [list port $net $inversions]
        }
        if {$net eq "" || ![info exists driver($net)]} {
            return [list undriven $net $inversions]
        }
        lassign $driver($net) instance pin
        if {$instance eq "assign"} {
            set net $pin
            continue
        }
        set master $master_of($instance)
        if {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [pin_net_of $instance A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [pin_net_of $instance A]
            incr inversions
        } elseif {$through_gates && [regexp {^ICG} $master] && $pin eq "GCLK"} {
            set net [pin_net_of $instance CLK]
        } else {
            return [list pin $instance/$pin $inversions]
        }
    }
    return [list loop $net $inversions]
}

# flops
set scan_flops {}
set other_flops {}
foreach instance [array names master_of] {
    set master $master_of($instance)
    if {[regexp {^SDFH} $master]} {
        lappend scan_flops $instance
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        lappend other_flops $instance
    }
}

# flow lengths, for comparison only
set flow_lengths {}
if {$metrics ne "-"} {
    if {![regexp -line {^scan_chain_lengths\s+([\d,]+)$} [read_file $metrics] -> list]} {
        fail_run "no scan_chain_lengths line in $metrics"
    }
    set flow_lengths [split $list ,]
    if {[llength $flow_lengths] != $chains} {
        fail_run "$metrics lists [llength $flow_lengths] chains, expected $chains"
    }
}

puts "scan trace of $netlist ($instance_count instances)"
puts [format "%-6s %-14s %7s %9s %10s %10s  %s" chain source flops inverters "bad clock" "bad enable" result]

# chains, from scan_out back to scan_in
set failures 0
set chain_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < $clk_chains ? "clk" : "apb_pclk"}]
    set problems {}
    set order {}
    set inversions 0
    set bad_clock 0
    set bad_enable 0
    set net "scan_out\[$chain\]"
    set source "-"
    while 1 {
        lassign [source_of $net] kind where count
        incr inversions $count
        if {$kind eq "pin"} {
            lassign [split $where /] instance pin
            if {![regexp {^SDFH} $master_of($instance)] || $pin ne "QN"} {
                lappend problems "stage [llength $order] from the end driven by $where ($master_of($instance))"
                break
            }
            if {[info exists on_chain($instance)] && $chain in $on_chain($instance)} {
                lappend problems "loop at $instance"
                break
            }
            lappend on_chain($instance) $chain
            lappend order $instance
            lassign [source_of [pin_net_of $instance CLK] 1] clock_kind clock_source clock_inversions
            if {$clock_kind ne "port" || $clock_source ne $clock || $clock_inversions % 2} {
                incr bad_clock
            }
            lassign [source_of [pin_net_of $instance SE]] enable_kind enable_source enable_inversions
            if {$enable_kind ne "port" || $enable_source ne "scan_en" || $enable_inversions % 2} {
                incr bad_enable
            }
            set net [pin_net_of $instance SI]
            continue
        }
        set source $where
        if {$kind eq "port" && $where ne "scan_in\[$chain\]"} {
            lappend problems "starts at $where"
        } elseif {$kind ne "port"} {
            lappend problems "stage [llength $order] from the end driven by $kind $where"
        }
        break
    }
    set length [llength $order]
    if {$inversions % 2} {
        lappend problems "$inversions inverters between stages"
    }
    if {$bad_clock} {
        lappend problems "$bad_clock flops not on $clock"
    }
    if {$bad_enable} {
        lappend problems "$bad_enable flops without scan_en"
    }
    if {$length == 0} {
        lappend problems "no flop"
    }
    if {$flow_lengths ne "" && [lindex $flow_lengths $chain] != $length} {
        lappend problems "flow reports [lindex $flow_lengths $chain] flops"
    }
    set result [expr {[llength $problems] ? "FAIL" : "ok"}]
    if {[llength $problems]} {
        incr failures
    }
    puts [format "%-6d %-14s %7d %9d %10d %10d  %s" $chain $source $length $inversions $bad_clock $bad_enable \
        [join [concat $result $problems] "; "]]
    lappend chain_lines [format "%x %x" $length [expr {[llength $problems] > 0}]]
}

# every scan flop in exactly one chain
set unchained 0
set shared 0
foreach instance $scan_flops {
    if {![info exists on_chain($instance)]} {
        incr unchained
    } elseif {[llength $on_chain($instance)] > 1} {
        incr shared
    }
}
set chained [array size on_chain]
puts "scan flops [llength $scan_flops], on a chain $chained, on none $unchained, on two or more $shared,\
    flops without scan [llength $other_flops]"
if {$unchained || $shared || [llength $other_flops] || [llength $scan_flops] == 0} {
    incr failures
    set listed 0
    foreach instance [lsort $scan_flops] {
        if {![info exists on_chain($instance)] && [incr listed] <= 5} {
            puts "  on no chain: $instance"
        }
    }
    foreach instance [lrange $other_flops 0 4] {
        puts "  without scan: $instance ($master_of($instance))"
    }
}
if {$flow_lengths eq ""} {
    puts "flow lengths not compared (no metrics file)"
}

set channel [open $chain_file w]
puts $channel [join $chain_lines \n]
close $channel

puts "scan trace [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
