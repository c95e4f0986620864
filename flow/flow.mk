# SETTINGS
FLOW_DIR ?= build/flow
THREADS ?= 8
DESIGN_TOP := baqm
CORE_PERIOD_PS := 1250
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
VERILOG_PARAMS ?=
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)

export FLOW_DIR FLOW_HOME DESIGN_TOP CORE_PERIOD_PS THREADS RTL_FILES VERILOG_PARAMS

.PHONY: synth floorplan macros pins pdn swap global_place stitch place cts restitch balance hold global_route route_wires detail_route eco final gds views early check-floorplan test-check-floorplan picture flow-clean FORCE

# HASH STAMPS
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they differ, so a stage
# reruns when an input's content changes and never for a newer date alone.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# KIT VIEWS
LIB_GZ := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2[12]*.lib.gz)
LIB_PLAIN := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SFT][SFT]_nldm_220123.lib)
UNPACKED_LIBS := $(patsubst %.lib.gz,build/flow/lib/%.lib,$(notdir $(LIB_GZ))) $(addprefix build/flow/lib/,$(notdir $(LIB_PLAIN)))

build/flow/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

build/flow/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_TOP).v

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,flow/synth.tcl flow/platform.tcl $(RTL_FILES),$(DESIGN_TOP) $(CORE_PERIOD_PS) $(VERILOG_PARAMS))

$(SYNTH_NETLIST): $(FLOW_DIR)/stamps/synth | $(UNPACKED_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(FLOW_DIR)/synth/synth.log -c flow/synth.tcl
	python3 flow/synth_report.py $(FLOW_DIR)/synth build/flow/lib > $(FLOW_DIR)/synth/report.txt
	cat $(FLOW_DIR)/synth/report.txt

synth: $(SYNTH_NETLIST)

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own, with a short report, into its folder.
FLOW_SDC := constraints/func.sdc
export FLOW_SDC

# At 0.55 the cells spread over nearly all free rows (the least feasible density is 0.48), and repair left the
# worst slack at -166 ps before legalization. At 0.70 they gather at their macros and ports, and it reached -45 ps.
PLACE_DENSITY ?= 0.70
export PLACE_DENSITY

FLOORPLAN_DB := $(FLOW_DIR)/floorplan/floorplan.odb
MACROS_DB := $(FLOW_DIR)/macros/macros.odb
PINS_DB := $(FLOW_DIR)/pins/pins.odb
PDN_DB := $(FLOW_DIR)/pdn/pdn.odb
SWAP_DB := $(FLOW_DIR)/swap/swap.odb
GLOBAL_PLACE_DB := $(FLOW_DIR)/global_place/global_place.odb
STITCH_DB := $(FLOW_DIR)/stitch/stitch.odb
PLACE_DB := $(FLOW_DIR)/place/place.odb

TIMING_INPUTS := flow/load.tcl flow/platform.tcl $(FLOW_SDC)

# stage name, input database, scripts that it reads, settings, tool command
define physical_stage
$(FLOW_DIR)/stamps/$(1): $(2) FORCE
	$$(call stamp,$(2) $(3),$(4))

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/stamps/$(1) | $(UNPACKED_LIBS)
	@mkdir -p $$(@D)
	INPUT_DB=$(2) STAGE_DIR=$$(@D) $(5) > $$(@D)/log.txt 2>&1 || (tail -20 $$(@D)/log.txt; exit 1)
	@cat $$(@D)/report.txt

$(1): $(FLOW_DIR)/$(1)/$(1).odb
endef

$(eval $(call physical_stage,floorplan,$(SYNTH_NETLIST),flow/floorplan.py flow/plan.py flow/platform.tcl,,SYNTH_NETLIST=$(SYNTH_NETLIST) $(OPENROAD_PYTHON) flow/floorplan.py))
$(eval $(call physical_stage,macros,$(FLOORPLAN_DB),flow/macros.py flow/plan.py flow/platform.tcl,,$(OPENROAD_PYTHON) flow/macros.py))
$(eval $(call physical_stage,pins,$(MACROS_DB),flow/pins.py flow/plan.py,,$(OPENROAD_PYTHON) flow/pins.py))
$(eval $(call physical_stage,pdn,$(PINS_DB),flow/pdn.tcl flow/platform.tcl,,$(OPENROAD) flow/pdn.tcl))
$(eval $(call physical_stage,swap,$(PDN_DB),flow/swap.py,,$(OPENROAD_PYTHON) flow/swap.py))
$(eval $(call physical_stage,global_place,$(SWAP_DB),flow/global_place.tcl $(TIMING_INPUTS),$(PLACE_DENSITY),$(OPENROAD) flow/global_place.tcl))
$(eval $(call physical_stage,stitch,$(GLOBAL_PLACE_DB),flow/stitch.py flow/plan.py,,$(OPENROAD_PYTHON) flow/stitch.py))
$(eval $(call physical_stage,place,$(STITCH_DB),flow/place.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/place.tcl))

CTS_DB := $(FLOW_DIR)/cts/cts.odb
RESTITCH_DB := $(FLOW_DIR)/restitch/restitch.odb
BALANCE_DB := $(FLOW_DIR)/balance/balance.odb
HOLD_DB := $(FLOW_DIR)/hold/hold.odb
GLOBAL_ROUTE_DB := $(FLOW_DIR)/global_route/global_route.odb
ROUTE_WIRES_DB := $(FLOW_DIR)/route_wires/route_wires.odb
DETAIL_ROUTE_DB := $(FLOW_DIR)/detail_route/detail_route.odb
ECO_DB := $(FLOW_DIR)/eco/eco.odb
# The final views come from the ECO stage's database into build/flow/final, since the flow's own repairs work on the
# global routes' estimate and the ECO stage repairs on extracted parasitics. FINAL_SOURCE and FINAL_DIR take them
# from another database, such as the detailed-routing stage's:
#   make views FINAL_SOURCE=build/flow/detail_route/detail_route.odb FINAL_DIR=build/flow/final_routed
FINAL_SOURCE ?= $(ECO_DB)
FINAL_DIR ?= $(FLOW_DIR)/final
FINAL_DB := $(FINAL_DIR)/baqm.odb

$(eval $(call physical_stage,cts,$(PLACE_DB),flow/cts.tcl flow/clock_leaves.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/cts.tcl))
$(eval $(call physical_stage,restitch,$(CTS_DB),flow/restitch.py $(FLOW_DIR)/stitch/scan_chains.csv,,SCAN_CHAINS=$(FLOW_DIR)/stitch/scan_chains.csv $(OPENROAD_PYTHON) flow/restitch.py))
$(eval $(call physical_stage,balance,$(RESTITCH_DB),flow/balance.tcl flow/clock_leaves.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/balance.tcl))
$(eval $(call physical_stage,hold,$(BALANCE_DB),flow/hold.tcl flow/repair.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/hold.tcl))
$(eval $(call physical_stage,global_route,$(HOLD_DB),flow/global_route.tcl flow/repair.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/global_route.tcl))
# Detailed routing is two stages: the router's first two iterations, which route every net, and the rest from
# their wires.
$(eval $(call physical_stage,route_wires,$(GLOBAL_ROUTE_DB),flow/route_wires.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/route_wires.tcl))
$(eval $(call physical_stage,detail_route,$(ROUTE_WIRES_DB),flow/detail_route.tcl flow/macro_nets.tcl flow/fill.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/detail_route.tcl))

# The ECO stage repairs the last setup and hold misses on extracted parasitics and reroutes the nets it touched.
$(eval $(call physical_stage,eco,$(DETAIL_ROUTE_DB),flow/eco.tcl flow/eco_repair.tcl flow/eco_summary.tcl flow/extract.tcl flow/repair.tcl flow/mend.tcl flow/macro_nets.tcl flow/fill.tcl $(TIMING_INPUTS),,$(OPENROAD) flow/eco.tcl))

# FINAL VIEWS
# The final stage writes the database, DEF, netlist, SDC, abstract LEF and SPEF; its database has the design's name,
# so it has a rule of its own.
$(FLOW_DIR)/stamps/$(notdir $(FINAL_DIR)): $(FINAL_SOURCE) FORCE
	$(call stamp,$(FINAL_SOURCE) flow/final.tcl flow/fill.tcl $(TIMING_INPUTS),)

$(FINAL_DB): $(FLOW_DIR)/stamps/$(notdir $(FINAL_DIR)) | $(UNPACKED_LIBS)
	@mkdir -p $(@D)
	INPUT_DB=$(FINAL_SOURCE) STAGE_DIR=$(@D) $(OPENROAD) flow/final.tcl > $(@D)/log.txt 2>&1 || (tail -20 $(@D)/log.txt; exit 1)
	@cat $(@D)/report.txt

final: $(FINAL_DB)

# GDS
# KLayout reads the DEF with the kit's LEFs and merges the cells' GDS. The SRAM macros have an abstract only, so their
# cells stay empty in the stream.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS := $(FINAL_DIR)/baqm.gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)

$(GDS): $(FINAL_DB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DIR)/baqm.def -rd in_files="$(GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/gds.log; exit 1)
	grep -c ERROR $(FINAL_DIR)/gds.log | grep -qx 0 || (grep ERROR $(FINAL_DIR)/gds.log | head; exit 1)

gds: $(GDS)

# LIBERTY
# One session for each corner, from the SDC without its driving cells.
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/baqm_$(corner).lib)

$(FINAL_DIR)/views.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(FINAL_DIR)/baqm_%.lib: $(FINAL_DB) $(FINAL_DIR)/views.sdc flow/views.tcl | $(UNPACKED_LIBS)
	INPUT_DB=$(FINAL_DB) STAGE_DIR=$(FINAL_DIR) VIEW_CORNER=$* VIEW_SDC=$(FINAL_DIR)/views.sdc \
		SPEF=$(FINAL_DIR)/baqm.spef $(OPENROAD) flow/views.tcl > $(FINAL_DIR)/views_$*.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/views_$*.log; exit 1)

# SDC
# One for each mode, the mode's own constraints with the port budgets resolved against the layout's registers.
HANDOFF_SDCS := $(FINAL_DIR)/baqm_func.sdc $(FINAL_DIR)/baqm_shift.sdc

$(FINAL_DIR)/baqm_%.sdc: $(FINAL_DB) constraints/%.sdc flow/mode_sdc.tcl | $(UNPACKED_LIBS)
	INPUT_DB=$(FINAL_DB) MODE_SDC=constraints/$*.sdc SPEF=$(FINAL_DIR)/baqm.spef OUT=$@.new \
		$(OPENROAD) flow/mode_sdc.tcl > $(FINAL_DIR)/sdc_$*.log 2>&1 || (tail -20 $(FINAL_DIR)/sdc_$*.log; exit 1)
	if grep -n '^source' $@.new; then echo "$@ sources another file"; exit 1; fi
	mv $@.new $@

# MAC ENGINE PIN ORDER
$(FINAL_DIR)/mac_pin_order.csv: $(FINAL_DB) flow/pin_order.py
	INPUT_DB=$(FINAL_DB) OUT=$@ $(OPENROAD_PYTHON) flow/pin_order.py > $(FINAL_DIR)/pin_order.log 2>&1 \
		|| (tail -20 $(FINAL_DIR)/pin_order.log; exit 1)

views: $(GDS) $(VIEW_LIBS) $(HANDOFF_SDCS) $(FINAL_DIR)/mac_pin_order.csv

# CHECKS
# The floorplan check runs on the stitched placement by default, which is as far as CI takes the flow.
CHECK_DB ?= $(STITCH_DB)

check-floorplan: $(CHECK_DB) $(SYNTH_NETLIST)
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(CHECK_DB) $(FLOW_DIR)/synth/report.txt

test-check-floorplan: $(STITCH_DB) $(SYNTH_NETLIST)
	bash tests/check_floorplan_rotated.sh $(STITCH_DB) $(FLOW_DIR)/synth/report.txt

# Scan shift runs the netlist of a database in Verilator, with cell models that yosys writes from the kit's Liberty.
SCAN_DB ?= $(STITCH_DB)
SCAN_CHAINS ?= $(FLOW_DIR)/stitch/scan_chains.csv
SCAN_DIR ?= build/scan
SCAN_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2[12]*.lib*)

.PHONY: scan-shift
scan-shift: $(SCAN_DB) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_DIR=$(SCAN_DIR) \
		openroad -python -no_splash -exit -threads 4 flow/scan_shift.py > $(SCAN_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(SCAN_DIR)/netlist.log; exit 1)
	grep '^chain' $(SCAN_DIR)/netlist.log
	yosys -q -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v'
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
		--top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj -o scan_shift_tb $(SCAN_DIR)/cells.v \
		$(SCAN_DIR)/clock_gates.sv tb/macros/*.sv $(SCAN_DIR)/baqm.v tb/scan_shift_tb.sv \
		> $(SCAN_DIR)/build.log 2>&1 || (tail -20 $(SCAN_DIR)/build.log; exit 1)
	$(SCAN_DIR)/obj/scan_shift_tb $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/shift.log 2>&1; \
		status=$$?; grep -v '^- ' $(SCAN_DIR)/shift.log; exit $$status

early: $(PLACE_DB)
	signoff run signoff/baqm.toml --early $(PLACE_DB) --out $(FLOW_DIR)/early -j $(THREADS)

# PIN ORDER AND PICTURE
doc/generated/mac_pin_order.csv: $(FINAL_DIR)/mac_pin_order.csv
	@mkdir -p $(@D)
	cp $< $@

# FEED POINTS
# Sign-off feeds the grid at the bumps' points, which flow/bumps.py finds on the grid's M9 straps. The committed list
# is written from the grid stage and compared with the final database's at sign-off.
signoff/power_sources.toml: $(PDN_DB) flow/bumps.py
	INPUT_DB=$(PDN_DB) OUT=$@ $(OPENROAD_PYTHON) flow/bumps.py

.PHONY: check-handoff
check-handoff: $(FINAL_DB) $(FINAL_DIR)/mac_pin_order.csv
	INPUT_DB=$(FINAL_DB) OUT=$(FINAL_DIR)/power_sources.toml $(OPENROAD_PYTHON) flow/bumps.py
	cmp signoff/power_sources.toml $(FINAL_DIR)/power_sources.toml
	cmp doc/generated/mac_pin_order.csv $(FINAL_DIR)/mac_pin_order.csv

# A pattern rule replaces only the first % of a prerequisite, so each stage gets a rule of its own.
define stage_picture
$(FLOW_DIR)/$(1)/picture.png: $(FLOW_DIR)/$(1)/$(1).odb flow/picture.py
	echo "read_db $$<; write_def $$(@D)/picture.def" > $$(@D)/write_def.tcl
	$(OPENROAD) $$(@D)/write_def.tcl > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$$(@D)/picture.def -rd image=$$@
endef
$(foreach stage,global_place place cts hold global_route detail_route eco,$(eval $(call stage_picture,$(stage))))

$(FINAL_DIR)/picture.png: $(FINAL_DB) flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FINAL_DIR)/baqm.def -rd image=$@

PICTURE_STAGE ?= place
picture: $(FLOW_DIR)/$(PICTURE_STAGE)/picture.png

flow-clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/macros $(FLOW_DIR)/pins $(FLOW_DIR)/pdn \
		$(FLOW_DIR)/swap $(FLOW_DIR)/global_place $(FLOW_DIR)/stitch $(FLOW_DIR)/place $(FLOW_DIR)/stamps $(FLOW_DIR)/early
