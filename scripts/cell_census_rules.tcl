# kinds by the names that the layout stages give, with their class and the masters they may have
set kit_buffer {^(BUF|HB)}
set kit_repeater {^(BUF|HB|INV|CKINV)}
set census_kinds [list \
    filler        {^FILLER_}                 fill          [list names $filler_cells] \
    endcap        {^PHY_EDGE_ROW_}           taps          [list names [list $tap_cell]] \
    tap           {^TAP_TAPCELL_ROW_}        taps          [list names [list $tap_cell]] \
    clock_root    {^clkbuf_[0-9]+_}          clock_tree    [list pattern $kit_repeater] \
    clock_leaf    {^clkbuf_leaf_}            clock_tree    [list pattern $kit_repeater] \
    memory_clock  {^clkbuf_macro_}           clock_tree    [list pattern $kit_buffer] \
    lane_clock    {^lane_clock_buffer[0-9]+$} clock_tree   [list pattern $kit_buffer] \
    gate_copy     {_west$}                   clock_gates   [list pattern {^ICG}] \
    hold          {^hold[0-9]+$}             hold          [list pattern $kit_buffer] \
    rebuffer      {^rebuffer[0-9]+$}         repair        [list pattern $kit_repeater] \
    load_slew     {^load_slew[0-9]+$}        repair        [list pattern $kit_repeater] \
    fanout        {^fanout[0-9]+$}           repair        [list pattern $kit_repeater] \
    max_cap       {^max_cap[0-9]+$}          repair        [list pattern $kit_repeater] \
    wire          {^wire[0-9]+$}             repair        [list pattern $kit_repeater] \
    input_buffer  {^input[0-9]+$}            port_buffers  [list pattern $kit_buffer] \
    port_buffer   {^port_buffer[0-9]+$}      port_buffers  [list pattern $kit_buffer] \
    scan_out      {^scan_out_buffer_[0-9]+$} port_buffers  [list pattern $kit_buffer] \
    bus_repeater  {^bus_repeater_[0-9]+$}    bus_repeaters [list pattern $kit_buffer] \
    eco_clock     {^eco1_clock_[0-9]+$}      clock_tree    [list pattern $kit_buffer] \
    eco_logic     {^eco1_gate[0-9]+$}        logic         [list pattern {.}] \
    spare         "^${spare_prefix}\[0-9\]+_"   spares        [list pattern {_ASAP7_75t_L$}] \
]

# The delay cells join the repair only for hold. Besides its own cells, hold repair may resize a data
# buffer that is already on the path, so a buffer of these classes may be one too and keeps its class.
set delay_cells [expr {[info exists hold_cells] ? $hold_cells : {}}]
set resized_for_hold {repair port_buffers logic}

proc master_fits {master rule} {
    set name [$master getName]
    lassign $rule how value
    if {$how eq "names"} {
        return [expr {$name in $value}]
    }
    return [regexp $value $name]
}

proc is_delay_cell {name} {
    foreach pattern $::delay_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc delay_cell_kind {name master_name class kind} {
    if {$kind eq "hold" || $class eq "spares" || ![is_delay_cell $master_name]} {
        return $kind
    }
    if {$class ni $::resized_for_hold} {
        error "census: $name is a delay cell ($master_name) outside hold repair"
    }
    return ${kind}_resized_for_hold
}

# Class and kind of one instance. A name that fits a kind but not its masters stops the census, as
# does a name of no kind on a cell that is not a register, clock gate or macro.
proc census_kind {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    foreach {kind pattern class rule} $::census_kinds {
        if {![regexp $pattern $name]} {
            continue
        }
        if {![master_fits $master $rule]} {
            error "census: $name is named as a $kind but is a $master_name"
        }
        return [list $class [delay_cell_kind $name $master_name $class $kind]]
    }

    # cells of the netlist
    if {[$master isBlock]} {
        if {[string match fakeram* $master_name]} {
            return {memories memory}
        }
        if {[info exists ::lane_cell] && $master_name eq $::lane_cell} {
            return {lanes lane}
        }
        error "census: $name is a block of unknown master $master_name"
    }
    if {[regexp {^ICG} $master_name]} {
        return {clock_gates clock_gate}
    }
    if {[$master isSequential]} {
        return {flops flop}
    }
    if {[regexp {^_[0-9]+_$} $name] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return [list logic [delay_cell_kind $name $master_name logic logic]]
    }
    error "census: $name ($master_name) fits no kind"
}
