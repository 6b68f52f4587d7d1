# Bad input for scripts/check_floorplan.tcl: flow settings that let signals route on M9
CORE_UTILIZATION := 0.53
CORE_ASPECT := 1.4
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M9
