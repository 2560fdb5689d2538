# ==============================================================================
# checkout.mk  -  flow steps of a release checkout's revisions
# ==============================================================================
# Read after a release checkout's own Makefile by the metal-only change stage.
# The flow call of each revision is the release's own, with its settings and
# work folder, and these rules have no inputs, so that nothing of the release
# build is made again.

.PHONY: eco-flow-first eco-flow-second

eco-flow-first:
	$(FLOW_MAKE) $(ECO_FLOW_STEPS)

eco-flow-second:
	$(EAST_MAKE) $(ECO_FLOW_STEPS)
