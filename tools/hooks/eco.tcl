# laypnr's hold repair also pads ends that meet the margin narrowly. The ECO repairs only the
# ends that miss it.
dict lappend repair_options hold -hold_missed_only
