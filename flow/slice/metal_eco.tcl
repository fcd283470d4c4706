# =====================================================================
# metal_eco.tcl       Metal-only change on the final slice
# =====================================================================

set corners {SS FF}
source flow/slice/setup.tcl
source flow/lib/report.tcl
source flow/lib/metal_eco.tcl

# The changed nets route on the slice's signal layers, M2 to M6. A
# released net that gains a pin is routed again in full, and at 909 ps
# the drill's crc_match net had been routed on M6 by the base layout,
# so its new wires need the layers that its old ones left. The layers
# above M6 keep every shape.
set route_layers {M2 M3 M4 M5 M6}

switch $::env(METAL_ECO_STEP) {
    apply {
        metal_eco_apply $::env(START_DB) $::env(START_SPEF) $::env(METAL_ECO_CHANGES)
    }
    route {
        metal_eco_route $route_layers
    }
    final {
        metal_eco_final $::env(METAL_ECO_DEF)
    }
    default {
        error "metal_eco: no step $::env(METAL_ECO_STEP)"
    }
}
