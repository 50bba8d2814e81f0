# The repair after global routing works to 40 % under the slew limit. With
# 25 % (the top's margin), one net of 98 loads behind a BUFx10 in the update
# unit read 315.6 ps at SS and 332.5 ps at FF once routed (limit 320; clean
# make signoff run of commit 2d1954b): routing raised its slew by up to 38 %
# over the global-route estimate. In run part-r16b a MAC slice 4 net rose in
# the same way to 323.5 ps.
set ::env(SLEW_MARGIN) 40

# Hold margins by class, from the drop of each endpoint's hold at FF from
# this stage's estimate to sign-off's extraction in the release 1.1 layout
# (runs/recovery_r12.rst). Near the limit, the drop reached 6.9 ps on scan
# hops within a leaf, 10.6 ps on other paths, 15.0 ps on port captures,
# 16.4 ps on SRAM inputs and 17.3 ps on scan hops between leaves. All but
# the hops within a leaf keep 6 ps more, because the top's flat timing reads
# hold inside a partition 4 to 6 ps worse than the partition alone. The
# flow's margin (17 ps, config.mk) serves the other paths and the ports.
source $::env(PROJECT_ROOT)/flow/common/hold_hops.tcl
class_margins_on 7.0 6.0
leaf_hops_aside
hold_by_need_at_grt
