# Build and run one rumur verifier: tclsh run_model.tcl BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.

set threads 3
if {[info exists env(THREADS)]} {
    set threads $env(THREADS)
}
set time_limit 300
if {[info exists env(TIME_LIMIT)]} {
    set time_limit $env(TIME_LIMIT)
}

lassign $argv build name model expect
set settings [lrange $argv 4 end]
file mkdir $build
set base [file join $build $name]

proc fail {name message} {
    puts "FAIL $name: $message"
    exit 1
}

# constants of this run
set channel [open $model r]
set text [read $channel]
close $channel
foreach setting $settings {
    lassign [split $setting =] constant value
    set pattern "(\n\[ \t\]*$constant\[ \t\]*:)\[^;\]*;"
    if {[regsub $pattern $text "\\1 $value;" text] != 1} {
        fail $name "no constant $constant in $model"
    }
}
set channel [open $base.m w]
puts -nonewline $channel $text
close $channel

# verifier
if {[catch {exec rumur --deadlock-detection stuck --threads $threads --output $base.c $base.m 2>@1} message]} {
    fail $name "rumur: $message"
}
if {[catch {exec cc -std=c11 -O2 -mcx16 -o $base $base.c -lpthread 2>@1} message]} {
    if {![file executable $base]} {
        fail $name "cc: $message"
    }
}

# run
set start [clock seconds]
set status 0
if {[catch {exec timeout $time_limit $base > $base.log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        set status [lindex $code 2]
    } else {
        fail $name "verifier did not run: $message"
    }
}
set seconds [expr {[clock seconds] - $start}]
set channel [open $base.log r]
set log [read $channel]
close $channel

if {$status == 124} {
    fail $name "no result within $time_limit s"
}
if {![regexp {\n\s*(\d+) states, (\d+) rules fired} $log -> states rules] || $states == 0} {
    fail $name "no state count in $base.log"
}
set summary "$states states, $rules rules fired, $seconds s"

if {$expect eq "pass"} {
    if {$status != 0 || ![string match "*No error found.*" $log]} {
        set reason [lindex [regexp -inline {error trace for the error:\s*\n\s*([^\n]+)} $log] 1]
        fail $name "$reason ($summary, see $base.log)"
    }
    puts "PASS $name: $summary"
} else {
    if {$status == 0 || [string first $expect $log] < 0} {
        fail $name "expected \"$expect\" was not found ($summary, see $base.log)"
    }
    puts "PASS $name: found \"$expect\" ($summary)"
}
