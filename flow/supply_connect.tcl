# ==============================================================================
# supply_connect.tcl  Supply pins of cells added since the grid
# ==============================================================================

# Repair and tree buffers are created without supply connections, and the
# rules of the power grid script still apply to them.
global_connect
