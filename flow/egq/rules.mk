EGQ_BUILD ?= build/egq
EGQ_DIR := $(abspath $(EGQ_BUILD))
EGQ_CONFIG := $(CURDIR)/flow/egq/config.mk

EGQ_RTL ?= rtl/oqs_pkg.sv rtl/ram_64x256.sv rtl/ram_256x32.sv rtl/clock_gate.sv \
           $(sort $(wildcard rtl/egq_*.sv)) rtl/egq.sv
EGQ_SDC := constraints/egq_func.sdc constraints/egq_shift.sdc
# common procedures and the derates that the constraints source; the clock
# tree's procedures count only from the tree on
EGQ_COMMON := flow/common/stage.tcl flow/common/scan.tcl flow/common/derate.tcl
EGQ_ROUTE_INPUTS := flow/common/clock.tcl flow/egq/settings_route.tcl

# DFFHQx4 has no scan twin, and the platform overwrites this list unless it
# comes from the command line.
# SLVT serves only the threshold-voltage swaps after routing (vt_stage.tcl).
EGQ_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

EGQ_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(EGQ_CONFIG) EGQ_RTL="$(abspath $(EGQ_RTL))" \
  WORK_HOME=$(EGQ_DIR) RESULTS_DIR=$(EGQ_DIR) LOG_DIR=$(EGQ_DIR)/logs \
  REPORTS_DIR=$(EGQ_DIR)/reports OBJECTS_DIR=$(EGQ_DIR)/objects \
  DONT_USE_CELLS='$(EGQ_DONT_USE)'

# Threads are pinned, so that a run repeats exactly; the detailed route runs on
# the eight threads of the recorded runs.
EGQ_ROUTE_THREADS ?= 8

egq_run = $(EGQ_ORFS) NUM_CORES=$(2) run RUN_SCRIPT=$(CURDIR)/flow/egq/$(1).tcl RUN_LOG_NAME_STEM=$(3)

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a checkout that only touches dates rebuilds nothing.
egq_stamp = mkdir -p $(@D); sha256sum $(1) > $@.new; $(if $(2),echo '$(2)' >> $@.new;) \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EGQ_DIR)/stamps/synth.sum: FORCE
	@$(call egq_stamp,$(EGQ_RTL) flow/egq/config.mk)

$(EGQ_DIR)/stamps/floorplan.sum: FORCE
	@$(call egq_stamp,flow/egq/floorplan.tcl flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

$(EGQ_DIR)/stamps/gpl.sum: FORCE
	@$(call egq_stamp,flow/egq/global_place.tcl flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

$(EGQ_DIR)/stamps/place.sum: FORCE
	@$(call egq_stamp,flow/egq/place.tcl flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

$(EGQ_DIR)/stamps/cts.sum: FORCE
	@$(call egq_stamp,flow/egq/cts.tcl flow/egq/clock_trunk.tcl $(EGQ_ROUTE_INPUTS) flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

$(EGQ_DIR)/stamps/grt.sum: FORCE
	@$(call egq_stamp,flow/egq/global_route.tcl flow/common/wide_nets.tcl $(EGQ_ROUTE_INPUTS) flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

$(EGQ_DIR)/stamps/route.sum: FORCE
	@$(call egq_stamp,flow/egq/detail_route.tcl $(EGQ_ROUTE_INPUTS) flow/egq/config.mk flow/egq/settings.tcl $(EGQ_COMMON))

$(EGQ_DIR)/stamps/eco.sum: FORCE
	@$(call egq_stamp,flow/egq/eco.tcl flow/egq/settings_eco.tcl flow/common/eco.tcl $(EGQ_ROUTE_INPUTS) flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

EGQ_VT_FILES = flow/common/vt_stage.tcl flow/egq/settings_vt.tcl flow/common/vt_swap.tcl flow/common/vt_apply.tcl \
  flow/common/eco.tcl flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON)

$(EGQ_DIR)/stamps/vt.sum: FORCE
	@$(call egq_stamp,$(EGQ_VT_FILES))

$(EGQ_DIR)/stamps/vt2.sum: FORCE
	@$(call egq_stamp,$(EGQ_VT_FILES))

$(EGQ_DIR)/stamps/final.sum: FORCE
	@$(call egq_stamp,flow/egq/final.tcl $(EGQ_ROUTE_INPUTS) flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON),routed $(EGQ_ROUTED))

$(EGQ_DIR)/stamps/abstract.sum: FORCE
	@$(call egq_stamp,flow/egq/abstract.tcl flow/common/model_checks.tcl flow/egq/settings_route.tcl flow/egq/config.mk flow/egq/settings.tcl $(EGQ_SDC) $(EGQ_COMMON))

# stages
$(EGQ_DIR)/1_2_yosys.v: $(EGQ_DIR)/stamps/synth.sum
	$(EGQ_ORFS) clean_synth
	$(EGQ_ORFS) NUM_CORES=8 $@

$(EGQ_DIR)/2_floorplan.odb: $(EGQ_DIR)/1_2_yosys.v $(EGQ_DIR)/stamps/floorplan.sum
	$(call egq_run,floorplan,4,2_floorplan)

$(EGQ_DIR)/3_gpl.odb: $(EGQ_DIR)/2_floorplan.odb $(EGQ_DIR)/stamps/gpl.sum
	$(call egq_run,global_place,8,3_gpl)

$(EGQ_DIR)/3_place.odb: $(EGQ_DIR)/3_gpl.odb $(EGQ_DIR)/stamps/place.sum
	$(call egq_run,place,8,3_place)

$(EGQ_DIR)/4_cts.odb: $(EGQ_DIR)/3_place.odb $(EGQ_DIR)/stamps/cts.sum
	$(call egq_run,cts,8,4_cts)

$(EGQ_DIR)/5_1_grt.odb: $(EGQ_DIR)/4_cts.odb $(EGQ_DIR)/stamps/grt.sum
	$(call egq_run,global_route,8,5_1_grt)

$(EGQ_DIR)/5_route.odb: $(EGQ_DIR)/5_1_grt.odb $(EGQ_DIR)/stamps/route.sum
	$(call egq_run,detail_route,$(EGQ_ROUTE_THREADS),5_2_route)

# Threshold-voltage swaps on the routed partition, which keep every wire:
# found on the extracted database, then made on the routed one.
egq_vt = $(call egq_run,../common/vt_stage,4,$(2)) VT_LEVEL=egq VT_SOURCE=$(1) VT_STEM=$(2)
egq_vt_apply = $(call egq_run,../common/vt_apply,1,$(2)_apply) VT_SOURCE_DB=$(EGQ_DIR)/$(1).odb \
  VT_SWAPS=$(EGQ_DIR)/$(2)_swaps.txt VT_RESULT_DB=$(EGQ_DIR)/$(2).odb

$(EGQ_DIR)/5_4_vt.odb: $(EGQ_DIR)/5_route.odb $(EGQ_DIR)/stamps/vt.sum
	$(call egq_vt,5_route,5_4_vt)
	$(call egq_vt_apply,5_route,5_4_vt)

# slew repair by larger drivers and split long nets, and hold repair, on the
# swapped partition, with a route of the touched nets and the rule nets; on
# four threads, as egq-41 ran it, so that the default build repeats it
EGQ_ECO_THREADS ?= 4
$(EGQ_DIR)/5_5_eco.odb: $(EGQ_DIR)/5_4_vt.odb $(EGQ_DIR)/stamps/eco.sum
	$(call egq_run,eco,$(EGQ_ECO_THREADS),5_5_eco) EGQ_ECO_SOURCE=5_4_vt

# swaps again, for what the round's repair and route changed
$(EGQ_DIR)/5_6_vt.odb: $(EGQ_DIR)/5_5_eco.odb $(EGQ_DIR)/stamps/vt2.sum
	$(call egq_vt,5_5_eco,5_6_vt)
	$(call egq_vt_apply,5_5_eco,5_6_vt)

# The final stage takes the first swaps' database; with EGQ_ECO=1 the last
# swaps' after the ECO round (the default), and with EGQ_VT=0 the detailed
# route's. The round meets hold; it routes the clock's rule nets again with
# the touched nets, since with their wires kept its detailed route left 51
# spacing violations beside them (egq-38, egq-39).
EGQ_VT ?= 1
EGQ_ECO ?= 1
EGQ_ROUTED = $(if $(filter 1,$(EGQ_VT)),$(if $(filter 1,$(EGQ_ECO)),5_6_vt,5_4_vt),5_route)

$(EGQ_DIR)/6_final.odb: $(EGQ_DIR)/$(EGQ_ROUTED).odb $(EGQ_DIR)/stamps/final.sum
	$(call egq_run,final,4,6_final) EGQ_ROUTED=$(EGQ_ROUTED)

# The merge streams 6_final.def with the kit's cell layouts; the SRAMs are
# abstracts without layout.
$(EGQ_DIR)/6_final.gds: $(EGQ_DIR)/6_final.odb
	$(EGQ_ORFS) do-gds

# layout picture
EGQ_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x32.lef)

$(EGQ_DIR)/reports/%.png: $(EGQ_DIR)/%.odb flow/common/layout_image.py
	mkdir -p $(@D) $(EGQ_DIR)/objects
	LAYOUT_DB=$< LAYOUT_DEF=$(EGQ_DIR)/objects/$*.def openroad -no_init -no_splash -exit flow/common/write_def.tcl \
	  > $(EGQ_DIR)/logs/$*_image.log
	klayout -zz -rd layout=$(EGQ_DIR)/objects/$*.def -rd png=$@ -rd lefs="$(EGQ_LEFS)" \
	  -r flow/common/layout_image.py >> $(EGQ_DIR)/logs/$*_image.log 2>&1

# The abstract is written from the routed partition, or from the placed one
# with EGQ_ABSTRACT_SOURCE=3_place while the partition is not routed.
EGQ_ABSTRACT_SOURCE ?= 6_final

$(EGQ_DIR)/abstract/egq.lef: $(EGQ_DIR)/$(EGQ_ABSTRACT_SOURCE).odb $(EGQ_DIR)/stamps/abstract.sum
	$(call egq_run,abstract,4,4_abstract_lef) EGQ_ABSTRACT_CORNER=lef EGQ_ABSTRACT_SOURCE=$(EGQ_ABSTRACT_SOURCE)
	$(call egq_run,abstract,4,4_abstract_slow) EGQ_ABSTRACT_CORNER=slow EGQ_ABSTRACT_SOURCE=$(EGQ_ABSTRACT_SOURCE)
	$(call egq_run,abstract,4,4_abstract_typical) EGQ_ABSTRACT_CORNER=typical EGQ_ABSTRACT_SOURCE=$(EGQ_ABSTRACT_SOURCE)
	$(call egq_run,abstract,4,4_abstract_fast) EGQ_ABSTRACT_CORNER=fast EGQ_ABSTRACT_SOURCE=$(EGQ_ABSTRACT_SOURCE)

.PHONY: egq-synth egq-floorplan egq-gpl egq-place egq-cts egq-grt egq-route egq-eco egq-vt egq-final egq-abstract egq-placed-db
egq-synth: $(EGQ_DIR)/1_2_yosys.v
egq-floorplan: $(EGQ_DIR)/2_floorplan.odb
egq-gpl: $(EGQ_DIR)/3_gpl.odb
egq-place: $(EGQ_DIR)/3_place.odb $(EGQ_DIR)/reports/3_place.png
egq-cts: $(EGQ_DIR)/4_cts.odb
egq-grt: $(EGQ_DIR)/5_1_grt.odb
egq-route: $(EGQ_DIR)/5_route.odb
egq-vt: $(EGQ_DIR)/5_4_vt.odb
egq-eco: $(EGQ_DIR)/5_6_vt.odb
egq-final: $(EGQ_DIR)/6_final.gds $(EGQ_DIR)/reports/6_final.png
egq-abstract: $(EGQ_DIR)/abstract/egq.lef

# the furthest placed database, for early sign-off and the floorplan check
EGQ_PLACED = $(wildcard $(EGQ_DIR)/6_final.odb $(EGQ_DIR)/3_place.odb $(EGQ_DIR)/3_gpl.odb)
egq-placed-db:
	@$(if $(EGQ_PLACED),ls -t $(EGQ_PLACED) | head -n 1,true)

# floorplan check
.PHONY: check-floorplan-egq check-floorplan-selftest
check-floorplan-egq:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --level egq --db "$$($(MAKE) -s egq-placed-db)"

check-floorplan-selftest:
	bash tests/cases/floorplan_selftest.sh
