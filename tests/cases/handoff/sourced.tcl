# Sourced by a damaged copy of the hand-off constraints
set handoff_sourced 1
