# ============================================================================
# itp_22.limits.toml
# Sign-off limits of the 2.2 power recovery
# ============================================================================

# Release 2.2 keeps the square slot, the 1.000 ns clock, the macro powers
# for IR and every other limit of release 2.0.
include = "signoff/itp_20.limits.toml"

# ----------------------------------------------------------------------------
# Power of the functional workload
# ----------------------------------------------------------------------------

# Release 2.1 draws 111.7 mW on the functional workload at SS and 1.000 ns.
# About 43 mW of it is the macros' clock pins, charged on every cycle whether
# or not a macro is enabled, and half the macros are idle in a typical cycle.
# The goal is 15% below 2.1.
[[goal]]
figure = "power_mw"
max    = 95.0
