# laypnr: hold repair to the flow's margin alone
#
# Besides the ends that miss HOLD_SLACK_MARGIN, laypnr's repair_timing pads ends that meet it
# narrowly "for coupling and variation" (RSZ-9495), and aims the ends that miss past the margin
# (-hold_beyond). The margin already holds the layout timer's measured optimism against
# sign-off (flow/top/config.mk), so that padding is paid twice; on the top of release 1.2 the
# ingress registers ended 25 to 54 ps above the margin after routing. -hold_missed_only keeps
# nothing in hand beyond the margin, and -hold_beyond 0 aims the missing ends at it.
# (doc/plan.rst, "Hold cells")

if { [info commands ::stock_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
}

# With REPAIR_SKIP_CELL_MOVES = 1 the repair also moves no cell (-skip_cell_moves). Otherwise
# laypnr moves cells "off the supply rails that sag most" (RSZ-9496), port buffers that are kept
# from timing repair among them: in the slice with spare cells it took the input buffer of
# rec_in[66] 24 um from its pin, and the top then buffered that bit's link in each channel.
proc ::repair_timing_helper { args } {
  set extra {}
  if { [info exists ::env(REPAIR_SKIP_CELL_MOVES)] && $::env(REPAIR_SKIP_CELL_MOVES) } {
    lappend extra -skip_cell_moves
  }
  ::stock_repair_timing_helper -hold_missed_only -hold_beyond 0 {*}$extra {*}$args
}
