# ==============================================================================
# checkout.mk  -  flow steps of a release checkout's configurations
# ==============================================================================
# Read after a release checkout's own Makefile by the metal-only change stage.
# The flow call of each configuration is the release's own, with its settings
# and work folder, and these rules have no inputs, so that nothing of the
# release build is made again. A grade or the derivative is selected by the
# record's make arguments, and a call whose GRADE is not the flow's stops.

.PHONY: eco-flow-first eco-flow-second eco-flow-1ghz eco-flow-4lane

eco-flow-first:
	@test -z "$(GRADE)" || (echo "FAIL: flow first called with GRADE=$(GRADE)"; exit 1)
	$(FLOW_MAKE) $(ECO_FLOW_STEPS)

eco-flow-second:
	@test -z "$(GRADE)" || (echo "FAIL: flow second called with GRADE=$(GRADE)"; exit 1)
	$(EAST_MAKE) $(ECO_FLOW_STEPS)

eco-flow-1ghz eco-flow-4lane: eco-flow-%:
	@test "$(GRADE)" = "$*" || (echo "FAIL: flow $* called with GRADE=$(GRADE)"; exit 1)
	$(FLOW_MAKE) $(ECO_FLOW_STEPS)
