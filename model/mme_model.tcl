namespace eval ::mme {

    # VSD COEFFICIENTS
    # Rows are components k, columns are phases j.
    variable T6 {
        { 2365  2048 -1182 -2048 -1182     0}
        {    0  1182  2048  1182 -2048 -2365}
        { 2365 -2048 -1182  2048 -1182     0}
        {    0  1182 -2048  1182  2048 -2365}
        { 2365     0  2365     0  2365     0}
        {    0  2365     0  2365     0  2365}
    }
    variable T9 {
        { 1931  1479   335  -965 -1814 -1814  -965   335  1479}
        {    0  1241  1902  1672   660  -660 -1672 -1902 -1241}
        { 1931   335 -1814  -965  1479  1479  -965 -1814   335}
        {    0  1902   660 -1672 -1241  1241  1672  -660 -1902}
        { 1931  -965  -965  1931  -965  -965  1931  -965  -965}
        {    0  1672 -1672     0  1672 -1672     0  1672 -1672}
        { 1931 -1814  1479  -965   335   335  -965  1479 -1814}
        {    0   660 -1241  1672 -1902  1902 -1672  1241  -660}
        { 1365  1365  1365  1365  1365  1365  1365  1365  1365}
    }

    # PACKET TYPES
    variable VOLT6 1
    variable VOLT9 2
    variable PARAM 3
    variable TABLE 4
    variable RESULT6 8
    variable RESULT9 9

    variable narrowings {psi f i x P tau W w}
    variable sums {forward current inverse predictor torque speed}
}

# TRANSPOSES
proc ::mme::transpose {matrix} {
    set columns {}
    set size [llength [lindex $matrix 0]]
    for {set j 0} {$j < $size} {incr j} {
        set column {}
        foreach row $matrix {
            lappend column [lindex $row $j]
        }
        lappend columns $column
    }
    return $columns
}
set ::mme::T6t [::mme::transpose $::mme::T6]
set ::mme::T9t [::mme::transpose $::mme::T9]

# ROUNDING
proc ::mme::rsat {x n w} {
    if {$n > 0} {
        set x [expr {($x + (1 << ($n - 1)) - ($x < 0)) >> $n}]
    }
    set limit [expr {1 << ($w - 1)}]
    if {$x >= $limit} {
        return [expr {$limit - 1}]
    }
    if {$x < -$limit} {
        return [expr {-$limit}]
    }
    return $x
}

# Same as rsat, and counts saturation and limit values per narrowing.
proc ::mme::narrow {name x n w} {
    variable stat
    if {$n > 0} {
        set x [expr {($x + (1 << ($n - 1)) - ($x < 0)) >> $n}]
    }
    set limit [expr {1 << ($w - 1)}]
    if {$x >= $limit} {
        if {$x == $limit - 1} {
            incr stat(at_hi,$name)
            return $x
        }
        incr stat(sat_hi,$name)
        incr stat(at_hi,$name)
        return [expr {$limit - 1}]
    }
    if {$x <= -$limit} {
        if {$x < -$limit} {
            incr stat(sat_lo,$name)
        }
        incr stat(at_lo,$name)
        return [expr {-$limit}]
    }
    return $x
}

proc ::mme::sext {value bits} {
    set value [expr {$value & ((1 << $bits) - 1)}]
    if {$value >= (1 << ($bits - 1))} {
        incr value [expr {-(1 << $bits)}]
    }
    return $value
}

proc ::mme::values {data} {
    list [sext $data 18] [sext [expr {$data >> 18}] 18] [sext [expr {$data >> 36}] 18]
}

proc ::mme::pack {v0 v1 v2} {
    expr {($v0 & 0x3ffff) | (($v1 & 0x3ffff) << 18) | (($v2 & 0x3ffff) << 36)}
}

# Largest |sum| and largest sum of |terms|, which bounds every partial sum
# whatever the order of accumulation.
proc ::mme::track {kind sum magnitude} {
    variable stat
    if {abs($sum) > $stat(sum,$kind)} {
        set stat(sum,$kind) [expr {abs($sum)}]
    }
    if {$magnitude > $stat(mag,$kind)} {
        set stat(mag,$kind) $magnitude
    }
}

# STATE
proc ::mme::clear_stats {} {
    variable stat
    variable narrowings
    variable sums
    array unset stat
    foreach name [concat $narrowings {speed_inc angle_inc}] {
        foreach key {sat_hi sat_lo at_hi at_lo} {
            set stat($key,$name) 0
        }
    }
    foreach kind $sums {
        set stat(sum,$kind) 0
        set stat(mag,$kind) 0
    }
    set stat(steps) 0
}

# Power-up: every SRAM word is unknown until a table load writes it.
proc ::mme::power_on {} {
    variable sram
    variable unknown
    array unset sram
    array unset unknown
    for {set s 0} {$s < 6} {incr s} {
        for {set a 0} {$a < 256} {incr a} {
            set sram($s,$a) 0
            set unknown($s,$a) 1
        }
    }
    variable out {}
    clear_stats
    reset 0
}

proc ::mme::reset {cycles} {
    variable P
    variable W
    variable theta
    variable staged
    variable committed
    variable latched
    variable count 0
    variable state drop
    variable packet
    variable out
    variable last_writes
    variable unknown

    # Reset may or may not complete a write that was accepted shortly before.
    if {[info exists last_writes]} {
        foreach address $last_writes {
            set unknown($address) 1
        }
    }
    set last_writes {}

    foreach m {0 1} {
        for {set k 0} {$k < 9} {incr k} {
            set P($m,$k) 0
        }
        set W($m) 0
        set theta($m) 0
        set staged($m) {0 0 0 0}
        set committed($m) {0 0 0 0}
        set latched($m) {0 0 0 0}
    }
    array unset packet
    if {$cycles > 0} {
        lappend out [list 20 $cycles]
    }
}

proc ::mme::save {} {
    set arrays {}
    foreach name {P W theta staged committed latched sram unknown packet stat} {
        variable $name
        lappend arrays $name [array get $name]
    }
    set scalars {}
    foreach name {count state out last_writes} {
        variable $name
        lappend scalars $name [set $name]
    }
    list $arrays $scalars
}

proc ::mme::restore {image} {
    lassign $image arrays scalars
    foreach {name value} $arrays {
        variable $name
        array unset $name
        array set $name $value
    }
    foreach {name value} $scalars {
        variable $name
        set $name $value
    }
}

# Returns the result words produced so far and clears them.
proc ::mme::take {} {
    variable out
    set words $out
    set out {}
    return $words
}

# INGRESS
proc ::mme::strobe {} {
    variable staged
    variable committed
    variable count
    foreach m {0 1} {
        set committed($m) $staged($m)
    }
    set count [expr {($count + 1) & 31}]
}

proc ::mme::beat {data last} {
    variable state
    variable packet
    variable last_writes {}
    variable VOLT6
    variable VOLT9
    variable PARAM
    variable TABLE

    set field [expr {($data >> 54) & 0x3ff}]
    if {$field != 0} {
        # A header where a data beat is due ends that packet and starts this one.
        set type [expr {$field >> 6}]
        set reserved [expr {($field >> 1) & 31}]
        set machine [expr {$field & 1}]
        if {$type ni [list $VOLT6 $VOLT9 $PARAM $TABLE] || $reserved != 0 || $last} {
            set state drop
            return
        }
        set length [dict get {1 2 2 3 3 2 4 0} $type]
        array set packet [list type $type machine $machine length $length \
            beats 1 values [values $data] sram [expr {$data & 7}] \
            row [expr {($data >> 8) & 127}] half 0]
        if {$type == $TABLE && $packet(sram) > 5} {
            set state drop
            return
        }
        set state packet
        return
    }

    if {$state ne "packet"} {
        return
    }
    incr packet(beats)
    if {$packet(type) == $TABLE} {
        table_beat $data $last
        return
    }
    lappend packet(values) {*}[values $data]
    if {$packet(beats) < $packet(length)} {
        if {$last} {
            set state drop
        }
        return
    }
    if {!$last} {
        set state drop
        return
    }
    set state idle
    if {$packet(type) == $PARAM} {
        variable staged
        set staged($packet(machine)) [lrange $packet(values) 0 3]
    } else {
        step $packet(machine) [expr {$packet(type) == $VOLT6 ? 6 : 9}] $packet(values)
    }
}

proc ::mme::table_beat {data last} {
    variable packet
    variable sram
    variable unknown
    variable state
    variable last_writes

    set s $packet(sram)
    set address "$s,[expr {$packet(machine) * 128 + $packet(row)}]"
    if {$s < 4} {
        set sram($address) [expr {$data & ((1 << 54) - 1)}]
        set unknown($address) 0
        set packet(row) [expr {($packet(row) + 1) & 127}]
    } elseif {$packet(half) == 0} {
        # A half-written shape word stays unknown until its second beat.
        set low [expr {(1 << 48) - 1}]
        set sram($address) [expr {($sram($address) & ~$low) | ($data & $low)}]
        set unknown($address) 1
        set packet(half) 1
    } else {
        set low [expr {(1 << 48) - 1}]
        set sram($address) [expr {($sram($address) & $low) | (($data & 0xffff) << 48)}]
        set unknown($address) 0
        set packet(half) 0
        set packet(row) [expr {($packet(row) + 1) & 127}]
    }
    lappend last_writes $address
    if {$last} {
        set state [expr {$packet(half) ? "drop" : "idle"}]
    }
}

# STEP
proc ::mme::step {m n volts} {
    variable P
    variable W
    variable theta
    variable committed
    variable latched
    variable sram
    variable unknown
    variable count
    variable out
    variable stat
    variable last

    set latched($m) $committed($m)
    lassign $latched($m) res g0 kinv tload
    set volts [lrange $volts 0 [expr {$n - 1}]]

    # Table row at acceptance
    set row [expr {(($theta($m) + (1 << 24)) >> 25) & 127}]
    set address [expr {$m * 128 + $row}]
    set used {0 1 2 3 4 5}
    if {$n == 6} {
        set used {0 1 2 4 5}
    }
    foreach s $used {
        if {$unknown($s,$address)} {
            error "machine $m step reads unknown word at SRAM $s address $address"
        }
    }
    set g {}
    for {set s 0} {$s < 4} {incr s} {
        lappend g [values $sram($s,$address)]
    }
    set shapes {}
    foreach s {4 5} {
        set word $sram($s,$address)
        for {set q 0} {$q < 4} {incr q} {
            lappend shapes [sext [expr {$word >> (16 * $q)}] 16]
        }
    }
    lappend shapes 0

    if {$n == 6} {
        variable T6
        variable T6t
        set T $T6
        set Tt $T6t
    } else {
        variable T9
        variable T9t
        set T $T9
        set Tt $T9t
    }

    # Forward VSD
    set psi {}
    set k 0
    foreach coefficients $T {
        set sum [expr {$P($m,$k) << 11}]
        set magnitude [expr {abs($sum)}]
        foreach t $coefficients v $volts {
            set product [expr {$t * $v}]
            incr sum $product
            incr magnitude [expr {abs($product)}]
        }
        track forward $sum $magnitude
        lappend psi [narrow psi $sum 11 32]
        incr k
    }

    # Current
    set f {}
    foreach value $psi {
        lappend f [narrow f $value 14 18]
    }
    set i {}
    for {set s 0} {$s < $n / 2} {incr s} {
        lassign [lindex $g $s] gaa gab gbb
        set fa [lindex $f [expr {2 * $s}]]
        set fb [lindex $f [expr {2 * $s + 1}]]
        foreach {p1 p2} [list [expr {$gaa * $fa}] [expr {$gab * $fb}] \
                [expr {$gab * $fa}] [expr {$gbb * $fb}]] {
            set sum [expr {$p1 + $p2}]
            track current $sum [expr {abs($p1) + abs($p2)}]
            lappend i [narrow i $sum 16 18]
        }
    }
    if {$n == 9} {
        set sum [expr {$g0 * [lindex $f 8]}]
        track current $sum [expr {abs($sum)}]
        lappend i [narrow i $sum 16 18]
    }

    # Inverse VSD
    set x {}
    foreach coefficients $Tt {
        set sum 0
        set magnitude 0
        foreach t $coefficients current $i {
            set product [expr {$t * $current}]
            incr sum $product
            incr magnitude [expr {abs($product)}]
        }
        track inverse $sum $magnitude
        lappend x [narrow x $sum 12 18]
    }

    # Back-EMF speed
    set w [narrow w $W($m) 12 18]

    # Predictor
    for {set k 0} {$k < $n} {incr k} {
        set held [expr {[lindex $psi $k] << 11}]
        set drop [expr {$res * [lindex $i $k]}]
        set emf [expr {$w * [lindex $shapes $k]}]
        set sum [expr {$held - $drop - $emf}]
        track predictor $sum [expr {abs($held) + abs($drop) + abs($emf)}]
        set P($m,$k) [narrow P $sum 11 32]
    }

    # Torque
    set sum [expr {-($tload << 16)}]
    set magnitude [expr {abs($sum)}]
    for {set k 0} {$k < min($n, 8)} {incr k} {
        set product [expr {[lindex $shapes $k] * [lindex $i $k]}]
        incr sum $product
        incr magnitude [expr {abs($product)}]
    }
    track torque $sum $magnitude
    set tau [narrow tau $sum 16 18]

    # Speed and angle
    set sum [expr {$kinv * $tau}]
    track speed $sum [expr {abs($sum)}]
    set increment [narrow speed_inc $sum 16 32]
    set W($m) [narrow W [expr {$W($m) + $increment}] 0 32]
    set advance [narrow angle_inc $W($m) 8 32]
    set theta($m) [expr {($theta($m) + $advance) & 0xffffffff}]

    incr stat(steps)
    array set last [list machine $m phases $n row $row psi $psi f $f i $i x $x \
        w $w tau $tau W $W($m) theta $theta($m) count $count]

    # Result packet
    variable RESULT6
    variable RESULT9
    set type [expr {$n == 6 ? $RESULT6 : $RESULT9}]
    set field [expr {($type << 6) | ($count << 1) | $m}]
    set header [expr {$field << 54}]
    foreach {x0 x1 x2} $x {
        set data [expr {$header | [pack $x0 $x1 $x2]}]
        set header 0
        lappend out [list 01 $data]
    }
    lset out end 0 03
    return $x
}

# EVENTS
# One input word: 01 and 03 beats, 10 strobe, 20 and 21 reset, 30 idle,
# 40 and 41 drain. Words 42 and 50 steer the reset bench only.
proc ::mme::event {op argument} {
    switch -- $op {
        01 {beat $argument 0}
        03 {beat $argument 1}
        10 {strobe}
        20 {
            if {$argument < 2} {
                error "reset shorter than two cycles"
            }
            reset $argument
        }
        21 {
            set cycles [expr {$argument & 0xffff}]
            if {$cycles < 2} {
                error "reset shorter than two cycles"
            }
            reset $cycles
        }
        30 - 40 - 41 - 42 - 50 {}
        default {error "unknown opcode $op"}
    }
}

# Runs the words of an input file and returns the expected output words.
proc ::mme::run_file {path} {
    power_on
    set channel [open $path r]
    set ended 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match "//*" $line]} {
            continue
        }
        if {![regexp {^([0-9a-fA-F]{2})([0-9a-fA-F]{16})$} $line -> op argument]} {
            close $channel
            error "bad line in $path: $line"
        }
        set op [string tolower $op]
        if {$op eq "ff"} {
            set ended 1
            break
        }
        event $op [expr {"0x$argument"}]
    }
    close $channel
    if {!$ended} {
        error "$path has no end word"
    }
    return [take]
}

proc ::mme::format_word {op data} {
    format "%s%016llx" $op $data
}
