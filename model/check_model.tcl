#!/usr/bin/env tclsh

source [file join [file dirname [file normalize [info script]]] gen_cases.tcl]

set root [file normalize [file join $model_dir ..]]
set bad_expected [expr {"-bad-expected" in $argv}]
set checks 0
set failures 0

proc check {condition message} {
    incr ::checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        incr ::failures
        puts "FAIL  $message"
    }
}

# VSD COEFFICIENTS
proc spec_matrix {lines title rows} {
    set start [lsearch -glob $lines "$title*"]
    if {$start < 0} {
        return {}
    }
    set matrix {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^\s+-?\d+(\s+-?\d+)+\s*$} $line]} {
            lappend matrix [regexp -all -inline -- {-?\d+} $line]
            if {[llength $matrix] == $rows} {
                break
            }
        }
    }
    return $matrix
}

proc exact_t6 {} {
    set angles {0 30 120 150 240 270}
    set scale [expr {sqrt(1.0 / 3.0)}]
    set rows {}
    foreach {order function} {1 cos 1 sin 5 cos 5 sin} {
        set row {}
        foreach degree $angles {
            set angle [expr {$order * $degree * $::pi / 180.0}]
            lappend row [expr {$scale * ($function eq "cos" ? cos($angle) : sin($angle))}]
        }
        lappend rows $row
    }
    lappend rows [list $scale 0.0 $scale 0.0 $scale 0.0] [list 0.0 $scale 0.0 $scale 0.0 $scale]
    return $rows
}

proc integer_matrix {matrix} {
    set result {}
    foreach row $matrix {
        set integers {}
        foreach value $row {
            lappend integers [expr {round(4096.0 * $value)}]
        }
        lappend result $integers
    }
    return $result
}

# Largest distance of T T' from the identity.
proc orthonormal_error {matrix} {
    set worst 0.0
    set a 0
    foreach row $matrix {
        set b 0
        foreach other $matrix {
            set sum 0.0
            foreach x $row y $other {
                set sum [expr {$sum + $x * $y}]
            }
            set worst [expr {max($worst, abs($sum - ($a == $b)))}]
            incr b
        }
        incr a
    }
    return $worst
}

proc same_matrix {a b} {
    if {[llength $a] != [llength $b] || [llength $a] == 0} {
        return 0
    }
    foreach x $a y $b {
        if {[llength $x] != [llength $y]} {
            return 0
        }
        foreach p $x q $y {
            if {$p != $q} {
                return 0
            }
        }
    }
    return 1
}

puts "VSD coefficients"
set channel [open [file join $root doc spec.rst] r]
set spec_lines [split [read $channel] \n]
close $channel
set spec6 [spec_matrix $spec_lines "Six-phase, rows" 6]
set spec9 [spec_matrix $spec_lines "Nine-phase, rows" 9]
check {[llength $spec6] == 6 && [llength $spec9] == 9} "both tables found in the specification"
foreach n {6 9} {
    set exact [exact_t$n]
    check {[orthonormal_error $exact] < 1e-12} "$n-phase transform is orthonormal"
    set rounded [integer_matrix $exact]
    check {[same_matrix $rounded [set spec$n]]} "$n-phase round(4096 t) matches the specification"
    check {[same_matrix $rounded [set mme::T$n]]} "$n-phase round(4096 t) matches the model"
}

# ROUNDING
# Expected values worked by hand: x / 2^n, ties away from zero, then the
# w-bit limits.
set rsat_cases {
    {3 1 18 2}
    {-3 1 18 -2}
    {1 1 18 1}
    {-1 1 18 -1}
    {5 2 18 1}
    {-5 2 18 -1}
    {6 2 18 2}
    {-6 2 18 -2}
    {7 2 18 2}
    {-7 2 18 -2}
    {2 2 18 1}
    {-2 2 18 -1}
    {-1 2 18 0}
    {0 11 32 0}
    {2097144 4 18 131071}
    {2097143 4 18 131071}
    {2097152 4 18 131071}
    {-2097160 4 18 -131072}
    {-2097159 4 18 -131072}
    {-2097144 4 18 -131072}
    {-2097143 4 18 -131071}
    {131072 0 18 131071}
    {-131073 0 18 -131072}
    {2147483648 0 32 2147483647}
    {-2147483649 0 32 -2147483648}
    {2147483647 14 18 131071}
    {-2147483648 14 18 -131072}
    {4398046511104 11 32 2147483647}
    {-4398046511104 11 32 -2147483648}
    {-4398046512128 11 32 -2147483648}
    {4398046510079 11 32 2147483647}
}

proc rsat_mismatches {cases} {
    set wrong {}
    foreach case $cases {
        lassign $case x n w expected
        if {[mme::rsat $x $n $w] != $expected} {
            lappend wrong $case
        }
    }
    return $wrong
}

puts "\nRounding"
set wrong [rsat_mismatches $rsat_cases]
check {$wrong eq {}} "rsat on [llength $rsat_cases] hand-worked values[expr {$wrong eq {} ? {} : ", wrong: $wrong"}]"
set corrupted [lreplace $rsat_cases 0 0 {3 1 18 1}]
if {[rsat_mismatches $corrupted] ne {}} {
    puts "      rsat check with a wrong expected value (1.5 -> 1) failed as expected"
} else {
    check 0 "rsat check catches a wrong expected value"
}

# CASES
proc read_words {path} {
    set words {}
    set channel [open $path r]
    gets $channel first
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match "//*" $line]} {
            continue
        }
        regexp {^([0-9a-f]{2})([0-9a-f]{16})$} $line -> op argument
        if {$op eq "ff"} {
            break
        }
        lappend words [list $op [expr {"0x$argument"}]]
    }
    close $channel
    list $first $words
}

# Index of the first differing word, or -1.
proc first_difference {got expected} {
    set length [expr {max([llength $got], [llength $expected])}]
    for {set k 0} {$k < $length} {incr k} {
        lassign [lindex $got $k] op1 data1
        lassign [lindex $expected $k] op2 data2
        if {$op1 ne $op2 || $data1 != $data2} {
            return $k
        }
    }
    return -1
}

puts "\nCases"
set inputs [lsort [glob -nocomplain [file join $root tests cases *.in.hex]]]
check {[llength $inputs] == 13} "[llength $inputs] cases found"
foreach kind $mme::sums {
    set largest(sum,$kind) 0
    set largest(mag,$kind) 0
}
set unexpected_saturation 0
set negative_test_done 0
set corrupted_case {}
set corrupted_failed 0
foreach input $inputs {
    set name [file tail [string range $input 0 end-7]]
    set channel [open $input r]
    gets $channel first
    close $channel
    lassign [read_words [file join [file dirname $input] $name.out.hex]] out_first expected
    set got [mme::run_file $input]

    if {$bad_expected && !$negative_test_done} {
        lset expected 0 1 [expr {[lindex $expected 0 1] ^ 1}]
        puts "      -bad-expected: bit 0 of the first expected word of $name flipped"
        set corrupted_case $name
    }
    if {!$negative_test_done} {
        set broken $expected
        lset broken end 1 [expr {[lindex $broken end 1] ^ (1 << 20)}]
        if {[first_difference $got $broken] >= 0} {
            puts "      compare against a corrupted copy of $name.out.hex failed as expected"
        } else {
            check 0 "compare catches a corrupted expected word"
        }
        set negative_test_done 1
    }

    set difference [first_difference $got $expected]
    if {$bad_expected && $name eq $corrupted_case} {
        set corrupted_failed [expr {$difference >= 0}]
    }
    set generator [expr {[string match reset_* $name] ? "gen_reset_cases" : "gen_cases"}]
    set generated "// generated by model/$generator.tcl, do not edit"
    check {$first eq $generated && $out_first eq $generated} "$name files start with the generated-file line"
    check {$difference < 0} [format "%-13s model matches %d expected words%s" $name [llength $expected] \
        [expr {$difference < 0 ? "" : ", first difference at word $difference"}]]
    foreach kind $mme::sums {
        foreach key {sum mag} {
            set largest($key,$kind) [expr {max($largest($key,$kind), $mme::stat($key,$kind))}]
        }
    }
    incr unexpected_saturation [expr {$mme::stat(sat_hi,speed_inc) + $mme::stat(sat_lo,speed_inc)
        + $mme::stat(sat_hi,angle_inc) + $mme::stat(sat_lo,angle_inc)}]
    if {$name eq "saturation"} {
        lassign [saturation_report] hit missing
        check {$missing eq {}} "saturation case reaches both limits of every narrowing[expr {$missing eq {} ? {} : ", missing: $missing"}]"
    }
}

puts "\nAccumulator bounds over every case (largest |sum|, largest sum of |terms|)"
set bound(forward) [expr {(1 << 42) + (1 << 33)}]
set bound(current) [expr {1 << 35}]
set bound(inverse) [expr {9 * (1 << 29)}]
set bound(predictor) [expr {(1 << 42) + (1 << 35)}]
set bound(torque) [expr {8 * (1 << 32) + (1 << 34)}]
set bound(speed) [expr {1 << 34}]
foreach kind $mme::sums {
    check {$largest(mag,$kind) <= $bound($kind) && $bound($kind) < (1 << 43)} \
        [format "%-9s %15d %15d  bound %15d (2^%.2f)" $kind $largest(sum,$kind) $largest(mag,$kind) \
            $bound($kind) [expr {log($largest(mag,$kind) + 1) / log(2)}]]
}
check {$unexpected_saturation == 0} "speed and angle increments never saturate"

# RATED FLUX
# Runs one machine through the precharge and then periods of the sinusoid,
# and returns the peak, the deviation from the unclipped flux and the count
# of flux saturations.
proc rated_run {frequency periods} {
    mme::power_on
    set tables [uniform_tables 2048 0 {3000 -3000 2000 -2000 1000 -1000 500 -500}]
    for {set s 0} {$s < 6} {incr s} {
        set beats [table_beats 0 $s 0 [lindex $tables $s]]
        set count [llength $beats]
        set k 0
        foreach data $beats {
            mme::beat $data [expr {[incr k] == $count}]
        }
    }
    lassign [param_beats 0 0 2048 0 0] first second
    mme::beat $first 0
    mme::beat $second 1
    mme::strobe

    set plan [rated_plan $frequency -10]
    set total [expr {[dict get $plan steps] + int($periods / ($frequency * 1e-6))}]
    set phase [dict get $plan start]
    set peak 0
    set deviation 0.0
    unset -nocomplain ::rated_reference
    for {set index 0} {$index < $total} {incr index} {
        if {$index < [dict get $plan steps]} {
            set volts [precharge_volts $plan $index]
        } else {
            set volts [balanced 9 $::full_scale $phase]
            set phase [expr {$phase + [dict get $plan delta]}]
        }
        lassign [volt_beats 0 $volts] b0 b1 b2
        mme::beat $b0 0
        mme::beat $b1 0
        mme::beat $b2 1
        mme::take
        set flux [reference_step ::rated_reference $volts]
        set deviation [expr {max($deviation, [flux_error $flux])}]
        set peak [expr {max($peak, [flux_peak])}]
    }
    set saturations [expr {$mme::stat(sat_hi,psi) + $mme::stat(sat_lo,psi)
        + $mme::stat(sat_hi,P) + $mme::stat(sat_lo,P)}]
    list $peak $deviation $saturations $total
}

puts "\nRated flux, nine phases, full scale, res 0, no back-EMF"
set tolerance [expr {1 << 21}]
foreach frequency {42 50} periods {3 3} {
    lassign [rated_run $frequency $periods] peak deviation saturations steps
    check {$saturations == 0} [format "%d Hz, %d periods (%d steps): no flux saturation, peak %.4f of range" \
        $frequency $periods $steps [expr {$peak / 2147483648.0}]]
    check {$deviation <= $tolerance} [format "%d Hz: integer flux within %.0f LSB of the unclipped flux (tolerance 2^21)" \
        $frequency $deviation]
}
lassign [rated_run 35 0.35] peak deviation saturations steps
check {$saturations > 0 && $deviation > $tolerance} [format \
    "35 Hz, %d steps: flux saturates %d times and leaves the unclipped flux by %.0f LSB, as intended" \
    $steps $saturations $deviation]

puts "\n$checks checks, $failures failed"
if {$bad_expected} {
    if {$failures == 1 && $corrupted_failed} {
        puts "the compare of the corrupted case failed as expected"
    } else {
        puts "FAIL  the corrupted expected word did not give exactly one failure"
    }
}
exit [expr {$failures > 0}]
