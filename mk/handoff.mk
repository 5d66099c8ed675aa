# Hand-off views of both revisions

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BASE_RESULTS ?= $(BUILD)/top/results/ihp-sg13g2/paroquet_rx/base
HANDOFF_ECO_RESULTS ?= $(BUILD)/eco/results/ihp-sg13g2/paroquet_rx/eco
HANDOFF_LANE_RESULTS ?= $(BUILD)/lane/results/ihp-sg13g2/prx_fft_lane/base
HANDOFF_LANE_VIEWS ?= $(BUILD)/top/base/lane_views

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco

# Write one revision's views: GDS, LEF, Liberty for each corner, netlists, SPEF, SDC, pin order
define handoff_revision
handoff-$(1):
	@test -f $(2)/6_final.odb || { echo "handoff: FAIL no routed database in $(2)"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$$$corner HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_SDC=constraints/paroquet_rx.sdc SIGNOFF_SDC=$$(SIGNOFF_SDC) \
	  $(PNR_BATCH) flow/handoff/views.tcl > $(HANDOFF_DIR)/$(1)/$$$$corner.log 2>&1 \
	    || { tail $(HANDOFF_DIR)/$(1)/$$$$corner.log; exit 1; }; \
	done
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/paroquet_rx.gds
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/paroquet_rx.spef
	cp $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/$(1)/prx_fft_lane.v
	cp $(HANDOFF_LANE_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(1)/prx_fft_lane.spef
	cp constraints/paroquet_rx.sdc $(HANDOFF_DIR)/$(1)/paroquet_rx.sdc
	cp flow/top/pin_order.tcl $(HANDOFF_DIR)/$(1)/pin_order.tcl
	@ls -l $(HANDOFF_DIR)/$(1)
endef
$(eval $(call handoff_revision,base,$(HANDOFF_BASE_RESULTS)))
$(eval $(call handoff_revision,eco,$(HANDOFF_ECO_RESULTS)))
