# Timing corners of every layout stage
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# Setup is closed at SS and hold at FF. The macros have a typical view only, which serves every
# corner under the derates of the constraints. A partition's timing views are written in
# sessions of one corner each.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set code [string toupper $corner]
    foreach vt $::env(ASAP7_USE_VT) {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach {corner view} $::env(BLOCK_LIBS) {
    if {$corner in $corners} { read_liberty -corner $corner $view }
}
