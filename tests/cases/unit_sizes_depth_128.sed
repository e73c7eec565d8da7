# ============================================================================
# unit_sizes_depth_128.sed
# Top at DEPTH 128, above the units' defaults
# ============================================================================

s/parameter int DEPTH = 96/parameter int DEPTH = 128/
