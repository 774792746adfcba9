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

# The top's cells take under 2% of its core, yet laypnr's setup repair
# weighs area against slack at its default rate and stopped short on the
# links: "1 % of the period is worth 1.5 % of area" (RSZ-9933, run r16's
# repair on global routes), leaving -31.6 ps at rx_valid into the ingress
# head clock gate. Area counts for little there, so the repair may spend
# more of it for each step of slack.
if {$::design eq "syncache"} {
    set_opt_config -area_per_period 20
}
