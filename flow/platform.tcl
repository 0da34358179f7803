set kit $::env(KIT_REF)
set reference $::env(PLATFORM_REF)
set target $::env(PLATFORM_DIR)
file mkdir $target

# Technology and cell views
# The flow platform's LEFs carry the routing pitches and bus characters that its
# rules were tuned with, so they are taken in place of the kit's own copies. Its
# cell Liberty (revision 0.1.3) is the one the sign-off times with, so every step
# optimizes against the library that signs the block off.
file copy -force $reference/lef/sg13g2_tech.lef $target/sg13g2_tech.lef
file copy -force $reference/lef/sg13g2_stdcell.lef $target/sg13g2_stdcell.lef
# The copies differ from the platform's in one attribute: the antenna diode's
# input gets a fanout_load of 0. The library's default_fanout_load of 1 made the
# flow's timer count diodes as loads against the fanout limit of 8, where the
# sign-off counts them as capacitance only, and the ECO's repair_design then
# split routed nets with sg13g2_buf_1 fanout buffers that it timed on wire-load
# models: in one run such a buffer drove 1.4 mm of SRAM data net at 2.99 ns slew.
foreach corner {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C} {
    set channel [open $reference/lib/sg13g2_stdcell_$corner.lib]
    set text [read $channel]
    close $channel
    set cell [string first "cell (sg13g2_antennanp)" $text]
    set pin [string first "pin (A) \{" $text $cell]
    set next [string first "cell (" $text [expr {$cell + 1}]]
    if {$cell < 0 || $pin < 0 || ($next >= 0 && $next < $pin)} {
        error "no input pin of sg13g2_antennanp in sg13g2_stdcell_$corner.lib"
    }
    set at [expr {$pin + [string length "pin (A) \{"]}]
    set text "[string range $text 0 [expr {$at - 1}]]\n      fanout_load : 0;[string range $text $at end]"
    set channel [open $target/sg13g2_stdcell_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
}

# Macros
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    file copy -force $kit/sg13g2_sram/lef/$macro.lef $target/
    foreach corner {slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C} {
        file copy -force $kit/sg13g2_sram/lib/${macro}_$corner.lib $target/
    }
}
puts "platform views copied to $target"
