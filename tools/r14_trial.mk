# Router options of the metal-only trial
# laypnr's detailed_route cures antenna faults with new cells unless -bridge_antennas limits
# it to metal bridges, and a metal-only change may add no cell.
R14_TRIAL_ROUTE_ARGS := -bridge_antennas
