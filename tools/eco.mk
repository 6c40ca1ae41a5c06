# Options of laypnr's own for the ECO stage's hold repair

# laypnr's repair_timing -hold goes on padding every end that already meets the hold margin, up to
# about 0.1 ns. On the routed top that took 307 buffers and 88 resized cells where 15 ends missed
# the margin; with -hold_missed_only the same repair took 14 buffers and one resized cell.
ECO_REPAIR_ARGS = -hold_missed_only
