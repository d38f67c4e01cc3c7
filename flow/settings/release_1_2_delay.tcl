# Sign-off read the worst hold 0.9 ps below the delay passes' own figure, so
# release 1.2's passes aim 2 ps above the 10 ps goal.
set floor_hold_aim 12
