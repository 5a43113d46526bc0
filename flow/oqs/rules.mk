OQS_BUILD ?= build/oqs
OQS_DIR := $(abspath $(OQS_BUILD))
OQS_CONFIG := $(CURDIR)/flow/oqs/config.mk

OQS_RTL ?= rtl/oqs_pkg.sv rtl/ram_256x32.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/sync_cell_clear.sv \
           $(filter-out rtl/oqs_pkg.sv,$(sort $(wildcard rtl/oqs_*.sv))) rtl/oqs.sv
OQS_SDC ?= constraints/oqs_func.sdc constraints/oqs_shift.sdc
OQS_COMMON := flow/common/stage.tcl flow/common/scan.tcl flow/common/derate.tcl
OQS_ROUTE_INPUTS := flow/common/clock.tcl flow/oqs/settings_route.tcl
# the global route's order, which the route stage and the ECO round share
OQS_ROUTE_ORDER := flow/oqs/route_order.tcl flow/common/wide_nets.tcl flow/oqs/crossing_nets.tcl flow/common/first_nets.tcl

# partition views, from make egq-abstract
# CI does not build the abstract, so there the partition's ports come from its
# RTL (OQS_BLACKBOX=rtl below), which gives the same netlist.
OQS_EGQ_ABSTRACT ?= $(abspath build/egq/abstract)
ifeq ($(CI),true)
  OQS_BLACKBOX ?= rtl
endif
OQS_EGQ_VIEWS = $(addprefix $(OQS_EGQ_ABSTRACT)/,egq.lef egq_slow.lib egq_fast.lib)

OQS_STAGE_INPUTS = flow/oqs/settings.tcl flow/oqs/config.mk flow/oqs/set_rc.tcl $(OQS_SDC) $(OQS_COMMON) $(OQS_EGQ_VIEWS)

# Threads are pinned, so that a run repeats exactly; the detailed route runs on
# the eight threads of the recorded runs.
OQS_THREADS ?= 4
OQS_ROUTE_THREADS ?= 8

OQS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(OQS_CONFIG) OQS_RTL="$(abspath $(OQS_RTL))" \
  OQS_EGQ_ABSTRACT=$(OQS_EGQ_ABSTRACT) \
  WORK_HOME=$(OQS_DIR) RESULTS_DIR=$(OQS_DIR) LOG_DIR=$(OQS_DIR)/logs \
  REPORTS_DIR=$(OQS_DIR)/reports OBJECTS_DIR=$(OQS_DIR)/objects \
  NUM_CORES=$(OQS_THREADS)

oqs_run = $(OQS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/oqs/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a checkout that only touches dates rebuilds nothing. Paths
# are written from the checkout's root, so that a checkout elsewhere matches.
oqs_stamp = mkdir -p $(@D); sha256sum $(1) | sed 's| $(CURDIR)/| |' > $@.new; $(if $(2),echo '$(2)' >> $@.new;) \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OQS_DIR)/stamps/synth.sum: FORCE
	@$(call oqs_stamp,$(OQS_RTL) flow/oqs/config.mk)

$(OQS_DIR)/stamps/floorplan.sum: FORCE
	@$(call oqs_stamp,flow/oqs/floorplan.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/macros.sum: FORCE
	@$(call oqs_stamp,flow/oqs/macros.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/pins.sum: FORCE
	@$(call oqs_stamp,flow/oqs/pins.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/pdn.sum: FORCE
	@$(call oqs_stamp,flow/oqs/pdn.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/taps.sum: FORCE
	@$(call oqs_stamp,flow/oqs/taps.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/scan.sum: FORCE
	@$(call oqs_stamp,flow/oqs/scan.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/global_place.sum: FORCE
	@$(call oqs_stamp,flow/oqs/global_place.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/place.sum: FORCE
	@$(call oqs_stamp,flow/oqs/place.tcl $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/cts.sum: FORCE
	@$(call oqs_stamp,flow/oqs/cts.tcl flow/oqs/clock_spine.tcl flow/oqs/partition_view.tcl $(OQS_ROUTE_INPUTS) $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/grt.sum: FORCE
	@$(call oqs_stamp,flow/oqs/global_route.tcl $(OQS_ROUTE_ORDER) $(OQS_ROUTE_INPUTS) $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/route.sum: FORCE
	@$(call oqs_stamp,flow/oqs/detail_route.tcl $(OQS_ROUTE_INPUTS) $(OQS_STAGE_INPUTS))

$(OQS_DIR)/stamps/eco.sum: FORCE
	@$(call oqs_stamp,flow/oqs/eco.tcl flow/oqs/settings_eco.tcl flow/oqs/clock_tune.tcl flow/oqs/partition_view.tcl flow/common/eco.tcl $(OQS_ROUTE_INPUTS) $(OQS_STAGE_INPUTS))

OQS_VT_FILES = flow/common/vt_stage.tcl flow/oqs/settings_vt.tcl flow/common/vt_swap.tcl flow/common/vt_apply.tcl \
  flow/common/eco.tcl $(OQS_STAGE_INPUTS)

$(OQS_DIR)/stamps/vt.sum: FORCE
	@$(call oqs_stamp,$(OQS_VT_FILES))

$(OQS_DIR)/stamps/vt2.sum: FORCE
	@$(call oqs_stamp,$(OQS_VT_FILES))

$(OQS_DIR)/stamps/final.sum: FORCE
	@$(call oqs_stamp,flow/oqs/final.tcl $(OQS_ROUTE_INPUTS) $(OQS_STAGE_INPUTS),routed $(OQS_ROUTED))

# The stamps from the floorplan on hash the partition's views, so they wait for
# the abstract, as synthesis does; otherwise make -j hashes views that a clean
# build has not written yet.
ifneq ($(OQS_BLACKBOX),rtl)
$(addprefix $(OQS_DIR)/stamps/,floorplan.sum macros.sum pins.sum pdn.sum taps.sum scan.sum \
  global_place.sum place.sum cts.sum grt.sum route.sum vt.sum eco.sum vt2.sum final.sum): | $(OQS_EGQ_ABSTRACT)/egq.lef
endif

# synthesis
# The partition is a black box given by its abstract. With OQS_BLACKBOX=rtl it
# takes its ports from rtl/egq.sv instead and needs no abstract, which gives
# the same netlist where the partition has not been placed (CI).
ifeq ($(OQS_BLACKBOX),rtl)
$(OQS_DIR)/1_2_yosys.v: $(OQS_DIR)/stamps/synth.sum
	$(OQS_ORFS) OQS_BLACKBOX=rtl clean_synth
	$(OQS_ORFS) OQS_BLACKBOX=rtl $@
	# The slang frontend hands the black box the partition's loop variables as
	# parameters, which no netlist reader accepts, so they are taken out again.
	perl -0777 -pi -e 's/\begq\s*#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)\s*(u_egq\d)/egq $$1/g' $@
	! grep -q '^ *egq #(' $@
else
# The abstract is order-only: synthesis reads only its ports, and a new
# abstract reaches the later stages through their own stamps.
$(OQS_DIR)/1_2_yosys.v: $(OQS_DIR)/stamps/synth.sum | $(OQS_EGQ_ABSTRACT)/egq.lef
	$(OQS_ORFS) clean_synth
	$(OQS_ORFS) $@
endif

# floorplan
$(OQS_DIR)/2_1_floorplan.odb: $(OQS_DIR)/1_2_yosys.v $(OQS_DIR)/stamps/floorplan.sum
	$(call oqs_run,floorplan,2_1_floorplan)

$(OQS_DIR)/2_2_macros.odb: $(OQS_DIR)/2_1_floorplan.odb $(OQS_DIR)/stamps/macros.sum
	$(call oqs_run,macros,2_2_macros)

$(OQS_DIR)/2_3_pins.odb: $(OQS_DIR)/2_2_macros.odb $(OQS_DIR)/stamps/pins.sum
	$(call oqs_run,pins,2_3_pins)

$(OQS_DIR)/2_4_pdn.odb: $(OQS_DIR)/2_3_pins.odb $(OQS_DIR)/stamps/pdn.sum
	$(call oqs_run,pdn,2_4_pdn)

$(OQS_DIR)/2_5_taps.odb: $(OQS_DIR)/2_4_pdn.odb $(OQS_DIR)/stamps/taps.sum
	$(call oqs_run,taps,2_5_taps)

$(OQS_DIR)/2_6_scan.odb: $(OQS_DIR)/2_5_taps.odb $(OQS_DIR)/stamps/scan.sum
	$(call oqs_run,scan,2_6_scan)

# placement
$(OQS_DIR)/3_1_global_place.odb: $(OQS_DIR)/2_6_scan.odb $(OQS_DIR)/stamps/global_place.sum
	$(call oqs_run,global_place,3_1_global_place)

$(OQS_DIR)/3_2_place.odb: $(OQS_DIR)/3_1_global_place.odb $(OQS_DIR)/stamps/place.sum
	$(call oqs_run,place,3_2_place)

# clock tree, routing and the final database
$(OQS_DIR)/4_cts.odb: $(OQS_DIR)/3_2_place.odb $(OQS_DIR)/stamps/cts.sum
	$(call oqs_run,cts,4_cts)

$(OQS_DIR)/5_1_grt.odb: $(OQS_DIR)/4_cts.odb $(OQS_DIR)/stamps/grt.sum
	$(call oqs_run,global_route,5_1_grt)

$(OQS_DIR)/5_route.odb: $(OQS_DIR)/5_1_grt.odb $(OQS_DIR)/stamps/route.sum
	$(call oqs_run,detail_route,5_2_route) NUM_CORES=$(OQS_ROUTE_THREADS)

# Threshold-voltage swaps on the routed top, which keep every wire: found on
# the extracted database, then made on the routed one.
oqs_vt = $(call oqs_run,../common/vt_stage,$(2)) VT_LEVEL=oqs VT_SOURCE=$(1) VT_STEM=$(2)
oqs_vt_apply = $(call oqs_run,../common/vt_apply,$(2)_apply) VT_SOURCE_DB=$(OQS_DIR)/$(1).odb \
  VT_SWAPS=$(OQS_DIR)/$(2)_swaps.txt VT_RESULT_DB=$(OQS_DIR)/$(2).odb

$(OQS_DIR)/5_4_vt.odb: $(OQS_DIR)/5_route.odb $(OQS_DIR)/stamps/vt.sum
	$(call oqs_vt,5_route,5_4_vt)
	$(call oqs_vt_apply,5_route,5_4_vt)

# hold repair on the swapped top, with a route of the touched nets only
$(OQS_DIR)/5_5_eco.odb: $(OQS_DIR)/5_4_vt.odb $(OQS_DIR)/stamps/eco.sum
	$(call oqs_run,eco,5_5_eco) OQS_ECO_SOURCE=5_4_vt NUM_CORES=$(OQS_ROUTE_THREADS)

# swaps again, for what the round's repair and route changed
$(OQS_DIR)/5_6_vt.odb: $(OQS_DIR)/5_5_eco.odb $(OQS_DIR)/stamps/vt2.sum
	$(call oqs_vt,5_5_eco,5_6_vt)
	$(call oqs_vt_apply,5_5_eco,5_6_vt)

# The final stage takes the first swaps' database; with OQS_ECO=1 the last
# swaps' after the ECO round (the default), and with OQS_VT=0 the detailed
# route's. The round meets hold at every corner; it routes the clock spine's
# rule nets again with the touched nets, since with their wires kept its
# detailed route left a spacing violation beside the spine (oqs-37, oqs-38).
OQS_VT ?= 1
OQS_ECO ?= 1
OQS_ROUTED = $(if $(filter 1,$(OQS_VT)),$(if $(filter 1,$(OQS_ECO)),5_6_vt,5_4_vt),5_route)

$(OQS_DIR)/6_final.odb: $(OQS_DIR)/$(OQS_ROUTED).odb $(OQS_DIR)/stamps/final.sum
	$(call oqs_run,final,6_final) OQS_ROUTED=$(OQS_ROUTED)

$(OQS_DIR)/6_final.gds: $(OQS_DIR)/6_final.odb
	$(OQS_ORFS) do-gds

.PHONY: oqs-synth oqs-floorplan oqs-place oqs-cts oqs-grt oqs-route oqs-eco oqs-vt oqs-final oqs-synth-netlist oqs-placed-db oqs-early
oqs-synth: $(OQS_DIR)/1_2_yosys.v
oqs-floorplan: $(OQS_DIR)/2_6_scan.odb
oqs-place: $(OQS_DIR)/3_2_place.odb
oqs-cts: $(OQS_DIR)/4_cts.odb
oqs-grt: $(OQS_DIR)/5_1_grt.odb
oqs-route: $(OQS_DIR)/5_route.odb
oqs-vt: $(OQS_DIR)/5_4_vt.odb
oqs-eco: $(OQS_DIR)/5_6_vt.odb
oqs-final: $(OQS_DIR)/6_final.gds

# the netlist, and the furthest placed database, for early sign-off
oqs-synth-netlist:
	@echo $(OQS_BUILD)/1_2_yosys.v

oqs-placed-db:
	@ls -t $(wildcard $(OQS_BUILD)/6_final.odb $(OQS_BUILD)/3_2_place.odb $(OQS_BUILD)/3_1_global_place.odb) | head -n 1

oqs-early:
	signoff run signoff/oqs.toml --early "$$($(MAKE) -s oqs-synth-netlist)" --out $(OQS_BUILD)/signoff_early

# floorplan check of the placed top
.PHONY: check-floorplan-oqs
check-floorplan-oqs:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --level oqs --db "$$($(MAKE) -s oqs-placed-db)"
