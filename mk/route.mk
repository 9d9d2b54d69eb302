# clock tree, routing, eco and final outputs
# included by the Makefile after its placement stages. The chain starts from the detailed placement
# and runs every stage in turn, the eco included, so that the final outputs always come from it.
ROUTE_TCL := flow/padding.tcl flow/clock_network.tcl $(SDC_FILES) /opt/signoff/sdc.tcl

$(eval $(call stage,cts,cts,detail_place,4_cts.odb,$(ROUTE_TCL)))
$(eval $(call stage,global_route,global_route,cts,5_1_grt.odb,$(ROUTE_TCL)))
$(eval $(call stage,fill,fill,global_route,5_2_fill.odb,$(SDC_FILES)))
$(eval $(call stage,pin_access,pin_access,fill,5_2_access.odb,$(SDC_FILES)))
$(eval $(call stage,trunk_route,trunk_route,pin_access,5_2_trunks.odb,$(SDC_FILES) flow/clock_network.tcl flow/trunk_wiring.tcl))
$(eval $(call stage,trunk_diodes,trunk_diodes,trunk_route,5_2_diodes.odb,$(SDC_FILES) flow/padding.tcl flow/clock_network.tcl flow/trunk_wiring.tcl))
$(eval $(call stage,trunk_reroute,trunk_reroute,trunk_diodes,5_2_rerouted.odb,$(SDC_FILES) flow/clock_network.tcl flow/trunk_wiring.tcl))
$(eval $(call stage,detail_route,detail_route,trunk_reroute,5_3_route.odb,$(SDC_FILES)))
$(eval $(call stage,antennas,antennas,detail_route,5_4_antennas.odb,$(SDC_FILES) flow/padding.tcl flow/clock_network.tcl flow/trunk_wiring.tcl flow/decap.tcl flow/blocked_boxes.tcl))
$(eval $(call stage,eco,eco,antennas,5_5_eco.odb,$(SDC_FILES) flow/extract.tcl flow/corner_limits.tcl flow/parallel.tcl flow/route_checks.tcl flow/clock_network.tcl flow/padding.tcl flow/decap.tcl flow/blocked_boxes.tcl flow/route_point.tcl))
$(eval $(call stage,final,final,eco,6_final.odb,$(SDC_FILES) flow/extract.tcl flow/corner_limits.tcl flow/parallel.tcl flow/stream_gds.py flow/decap.tcl flow/blocked_boxes.tcl flow/picture.tcl flow/picture.py))

.PHONY: cts route antennas eco gds
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_3_route.odb
antennas: $(RESULTS_DIR)/5_4_antennas.odb
eco: $(RESULTS_DIR)/5_5_eco.odb
gds: $(RESULTS_DIR)/6_final.odb
