# =====================================================================
# metal_eco.tcl       Metal-only change on the final slice
# =====================================================================

set corners {SS FF}
source flow/slice/setup.tcl
source flow/lib/report.tcl
source flow/lib/metal_eco.tcl

# The changed nets route below M5, which then keeps the long wires of
# the slice as they are
set route_layers {M2 M3 M4}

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
