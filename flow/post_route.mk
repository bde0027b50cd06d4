# post-route repair
# Loads across a macro split off, slew, setup and hold repaired on extracted wires, and the touched
# nets routed again, in three rounds (flow/post_route.tcl): the first on the ECO's database, each later
# one on the one before. A fourth round swaps threshold voltage flavours alone for setup, and routes
# as the others do. It writes the final database again.
POST_ROUTE_INPUTS := flow/common.tcl flow/routing.tcl flow/route_attempt.tcl flow/route_sessions.tcl flow/backend_reports.tcl flow/far_loads.tcl flow/post_route.tcl flow/post_route_ports.tcl flow/post_route.mk \
	constraints/lze_flow.sdc
INPUTS_post_route = $(POST_ROUTE_INPUTS)

.PHONY: post-route

post-route: $(BUILD)/post_route.odb

$(BUILD)/post_route.odb: $(BUILD)/post_route.inputs $(BUILD)/eco.odb
	LZE_POST_ROUTE_ROUND=1 $(OPENROAD) flow/post_route.tcl > $(BUILD)/post_route.log 2>&1 || (tail -20 $(BUILD)/post_route.log; false)
	@grep -E '^(slack|touched|nets in|far loads: [0-9]|router|after the post-route)' $(BUILD)/post_route.log
	LZE_POST_ROUTE_ROUND=2 $(OPENROAD) flow/post_route.tcl > $(BUILD)/post_route_2.log 2>&1 || (tail -20 $(BUILD)/post_route_2.log; false)
	@grep -E '^(slack|touched|nets in|far loads: [0-9]|router|after the post-route)' $(BUILD)/post_route_2.log
	LZE_POST_ROUTE_ROUND=3 $(OPENROAD) flow/post_route.tcl > $(BUILD)/post_route_3.log 2>&1 || (tail -20 $(BUILD)/post_route_3.log; false)
	@grep -E '^(slack|touched|nets in|far loads: [0-9]|router|after the post-route)' $(BUILD)/post_route_3.log
	LZE_POST_ROUTE_ROUND=4 $(OPENROAD) flow/post_route.tcl > $(BUILD)/post_route_4.log 2>&1 || (tail -20 $(BUILD)/post_route_4.log; false)
	@grep -E '^(slack|touched|nets in|flavour swaps|router|after the post-route)' $(BUILD)/post_route_4.log
	$(call stream,$(BUILD)/final/lze.def,$(BUILD)/final/lze.gds,$(BUILD)/post_route_stream.log)
	cp $(BUILD)/final/lze.gds $(BUILD)/post_route.gds
