# Worst paths by class and layout pictures, for any routed layout folder

DESIGN_NAME ?= bch_decoder
FLOW_BUILD ?= build/flow
PATHS_LAYOUT ?= $(FLOW_BUILD)/eco
PATHS_OUT ?= build/paths/$(notdir $(PATHS_LAYOUT))
PATHS_DEF = $(PATHS_LAYOUT)/$(DESIGN_NAME).def
PATHS_THREADS ?= 2
PATHS_GATE_CELL ?= sg13g2_slgcp_1
PATHS_SRAM_CELL ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# Setup at the slow corner in functional mode, hold at the fast corner in every mode
# A release whose mode reads other constraints names them in PATHS_SDC_MODE.
PATHS_RUNS ?= func_slow_max func_fast_min shift_fast_min capture_fast_min

.PHONY: worst-paths worst-paths-bad unit-image heat-maps

# $(1): run MODE_CORNER_SIDE, $(2): output folder, $(3): clock-gate cell
define worst_paths_run
	mkdir -p $(2)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) PATHS_DEF=$(abspath $(PATHS_DEF)) \
	  PATHS_LIBS="$(VIEW_LIBS_$(word 2,$(subst _, ,$(1))))" \
	  PATHS_SPEF=$(abspath $(PATHS_OUT))/$(word 2,$(subst _, ,$(1))).spef \
	  PATHS_SDC=$(or $(PATHS_SDC_$(word 1,$(subst _, ,$(1)))),constraints/$(word 1,$(subst _, ,$(1))).sdc) \
	  PATHS_SIDE=$(word 3,$(subst _, ,$(1))) \
	  PATHS_GATE_CELL=$(3) PATHS_SRAM_CELL=$(PATHS_SRAM_CELL) PATHS_OUT=$(abspath $(2))/$(1) \
	  openroad -threads $(PATHS_THREADS) -exit -no_splash scripts/worst_paths.tcl \
	  > $(2)/$(1)/worst_paths.log 2>&1 || (tail -20 $(2)/$(1)/worst_paths.log; false)

endef

worst-paths:
	test -f $(PATHS_DEF) || (echo "worst-paths: no layout $(PATHS_DEF)"; false)
	rm -rf $(PATHS_OUT) && mkdir -p $(PATHS_OUT)
	$(call eco_extract,$(PATHS_DEF),$(PATHS_OUT))
	$(foreach run,$(PATHS_RUNS),$(call worst_paths_run,$(run),$(PATHS_OUT),$(PATHS_GATE_CELL)))
	set -o pipefail; python3 scripts/worst_paths.py --sram-cell $(PATHS_SRAM_CELL) --rst $(PATHS_OUT)/worst_paths.rst \
	  $(addprefix $(PATHS_OUT)/,$(PATHS_RUNS)) | tee $(PATHS_OUT)/worst_paths.txt

# A clock-gate cell that the layout does not hold leaves that class empty, which must fail.
# This reuses the parasitics of the last worst-paths run.
PATHS_BAD = $(PATHS_OUT)/bad

worst-paths-bad:
	test -f $(PATHS_OUT)/slow.spef || (echo "worst-paths-bad: run make worst-paths first"; false)
	rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)
	$(call worst_paths_run,func_slow_max,$(PATHS_BAD),sg13g2_lgcp_1)
	! python3 scripts/worst_paths.py --sram-cell $(PATHS_SRAM_CELL) $(PATHS_BAD)/func_slow_max \
	  > $(PATHS_BAD)/worst_paths.txt 2>&1
	tail -3 $(PATHS_BAD)/worst_paths.txt
	grep -q "^worst_paths: func setup slow: no path of class 'clock-gate enables'$$" $(PATHS_BAD)/worst_paths.txt

# Pictures
# Highlights, labels and heat maps exist only in the GUI, so openroad starts it offscreen. The
# committed copies are cut to 64 colours and name their generator in a PNG comment.
IMAGES_OUT ?= doc/images
ROUTING_LAYERS = $(shell sed -n 's/^export \(M[AI][XN]_ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/config.mk)

# $(1): script, $(2): log, $(3): more variables
define layout_picture
	test -f $(PATHS_DEF) || (echo "no layout $(PATHS_DEF)"; false)
	mkdir -p $(PATHS_OUT)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_LEF=$(SRAM_LEF) FLOW_DEF=$(abspath $(PATHS_DEF)) $(3) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(PATHS_THREADS) -gui -exit -no_splash $(1) \
	  > $(2) 2>&1 || (tail -20 $(2); false)
endef

# $(1): picture, $(2): committed copy, $(3): generator
define commit_picture
	convert $(1) -colors 64 -set comment "Written by $(3) from $(PATHS_DEF)" $(2)

endef

# Layer reserve of the congestion map, the flow's by default
HEAT_MAP_FASTROUTE ?= flow/fastroute.tcl

unit-image:
	$(call layout_picture,flow/unit_image.tcl,$(PATHS_OUT)/unit_image.log,FLOW_IMAGE=$(abspath $(PATHS_OUT))/units.png)
	grep '^Units:' $(PATHS_OUT)/unit_image.log
	$(call commit_picture,$(PATHS_OUT)/units.png,$(IMAGES_OUT)/placement_units.png,flow/unit_image.tcl)

heat-maps:
	$(call layout_picture,flow/heat_maps.tcl,$(PATHS_OUT)/heat_maps.log,\
	  DENSITY_IMAGE=$(abspath $(PATHS_OUT))/density.png CONGESTION_IMAGE=$(abspath $(PATHS_OUT))/congestion.png \
	  FASTROUTE_TCL=$(HEAT_MAP_FASTROUTE) $(ROUTING_LAYERS))
	sed -n '/Final congestion report/,/Total wirelength/p' $(PATHS_OUT)/heat_maps.log
	$(call commit_picture,$(PATHS_OUT)/density.png,$(IMAGES_OUT)/placement_density.png,flow/heat_maps.tcl)
	$(call commit_picture,$(PATHS_OUT)/congestion.png,$(IMAGES_OUT)/routing_congestion.png,flow/heat_maps.tcl)
