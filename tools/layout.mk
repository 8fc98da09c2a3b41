# Layout program settings for the stages from the clock tree on, included by the Makefile

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Its
# options replace the flow's tree settings, so the buffer list goes with them,
# for a level whose settings give CTS_SKEW_LIMIT.
LAYOUT_FLOW_VARS += \
  CTS_ARGS='$$(if $$(CTS_SKEW_LIMIT),-buf_list {$$(CTS_BUF_LIST)} -max_skew $$(CTS_SKEW_LIMIT))'

# laypnr's placer swells cells where the routes of a trial are crowded, up to a
# ratio of demand to capacity that the level's settings may lower.
LAYOUT_FLOW_VARS += \
  GLOBAL_PLACEMENT_ARGS='$$(if $$(ROUTE_DEMAND_TARGET),-routability_target_rc_metric $$(ROUTE_DEMAND_TARGET))'

# A stage's global route must end without overflow: after laypnr's last
# incremental route, its log may hold no GRT-9010 (gcell edges over capacity).
# An incremental route with nothing to reroute prints no GRT-0752 and only
# GRT-1279 (its report holds an earlier route's markers), and leaves the
# overflow of the route before it, so that state stands.
layout_overflow_free = awk '/^global_route -end_incremental/ { before = over; over = 0; rerouted = 0 } \
  /GRT-0752/ { rerouted = 1 } \
  /GRT-9010/ { over = 1; line = $$0 } \
  /GRT-1279/ { if (!rerouted) over = before } \
  END { if (over) { print "global route overflow: " line; exit 1 } }' $(1)
