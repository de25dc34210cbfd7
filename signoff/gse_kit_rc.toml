# ============================================================================
# gse_kit_rc.toml : frozen layout timed with the updated wire capacitance
# ============================================================================

include = ["signoff/gse.toml"]
name    = "gse-kit-rc"

# The cells stay the kit's, because the frozen layout still holds the banned
# ones. Only the extraction rules change.

[[corner]]
name = "SS"
rcx  = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/eco/kit/rcx_patterns.rules"
