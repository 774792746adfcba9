# ===========================================================================
# pnr_settings.tcl : laypnr settings of each level
# ===========================================================================

# The layout stages source this file after they load or link the design
# (PNR_SETTINGS in tools/tools.mk). It holds what only laypnr has; the
# stages themselves keep to OpenROAD's commands.

# laypnr's repairs buffer by default against crosstalk on nets into and
# over hardened blocks and on resets ("sharper edges", RSZ-9970 and
# RSZ-9972). No limit of the specification and no sign-off check asks for
# it. At the top, whose spine buses pass over and into the eight shards,
# it took 10,452 buffers in the repair on global routes of run r13 and
# 1,291 at placement, and those buffers crowd the spine's edges that
# global routing finds over capacity. The cures are turned off there; the
# slew, capacitance and fanout limits are repaired as before.
if {$::design eq "syncache"} {
    set_signoff_parts -noise_cures 0
}
