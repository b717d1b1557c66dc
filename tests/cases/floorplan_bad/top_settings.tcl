source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow fde_top settings.tcl]

# The built top breaks these on purpose: a notch band above its share, an allotment below its
# L, and a channel laid over rows of the strip above the banks.
set notch_band {25.0 30.0}
set outline_area_limit 5.0e6
lappend routing_channels {2000.0 1450.0 2200.0 1500.0}
