# Hand-off views of the macro

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

# Routed databases of each revision
# Each folder holds final.odb, final.spef and final.v, and the top's also final.gds
# with the partitions streamed in. Point a revision elsewhere on the command line,
# for example HANDOFF_TOP_eco=build/eco_round2/asd_top.
HANDOFF_TOP_base ?= build/asd_top
HANDOFF_ROW_base ?= build/asd_row
HANDOFF_FE_base ?= build/asd_fe
HANDOFF_PERIOD_base := 1040

HANDOFF_TOP_eco ?= build/asd_top/eco
HANDOFF_ROW_eco ?= build/asd_row/eco
HANDOFF_FE_eco ?= build/asd_fe/eco
HANDOFF_PERIOD_eco := 1000

# The base brings the macro up to date first, so that the top's own rules apply;
# the ECO revision's databases are taken as they are.
.PHONY: handoff handoff-eco $(foreach revision,base eco,handoff-views-$(revision))

handoff:
	$(MAKE) --no-print-directory LEVEL=asd_top handoff-views-base

handoff-eco:
	$(MAKE) --no-print-directory LEVEL=asd_top handoff-views-eco

# Stamp a hand-off stage's inputs by content
# $(1) settings that the stage reads
handoff_stamp = $(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^) --settings "$(1)"

# Run one hand-off stage and record its wall time
# $(1) revision, $(2) stage, $(3) command
define handoff_stage
	@mkdir -p $(HANDOFF)/logs/$(1) $(HANDOFF)/$(1)
	@echo "handoff: $(1) $(2) started"
	@start=$$(date +%s); \
	$(3) > $(HANDOFF)/logs/$(1)/$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(1)/$(2).log; echo "handoff: $(1) $(2) failed, see $(HANDOFF)/logs/$(1)/$(2).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds" >> $(HANDOFF)/logs/$(1)/times.txt; \
	echo "handoff: $(1) $(2) done in $$seconds s"
endef

handoff_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/$(1).tcl

# Views of one revision
# $(1) revision
define handoff_revision
HANDOFF_VIEWS_$(1) := $$(addprefix $(HANDOFF)/$(1)/,asd_top.gds asd_top.lef $$(foreach corner,$(HANDOFF_CORNERS),asd_top_$$(corner).lib) \
  asd_top.v asd_top.spef asd_row.spef asd_fe.spef asd_top.func.sdc asd_top.shift.sdc asd_top.pins.csv)

handoff-views-$(1): $(HANDOFF)/$(1)/manifest.txt
	$(PYTHON) checks/pin_order.py $(HANDOFF)/$(1)/asd_top.lef constraints/asd_top.pins.csv
	@echo "handoff: $(1) revision in $(HANDOFF)/$(1)"

# Layout, netlist and parasitics as the flow wrote them
# One extraction rule set serves every corner in ASAP7, so one SPEF of each level serves SS, TT and FF.
$(HANDOFF)/work/$(1)/files.inputs: $(HANDOFF_TOP_$(1))/final.gds $(HANDOFF_TOP_$(1))/final.v $(HANDOFF_TOP_$(1))/final.spef \
  $(HANDOFF_ROW_$(1))/final.v $(HANDOFF_ROW_$(1))/final.spef $(HANDOFF_FE_$(1))/final.v $(HANDOFF_FE_$(1))/final.spef \
  constraints/asd_top.pins.csv FORCE
	@$$(call handoff_stamp,)
$(addprefix $(HANDOFF)/$(1)/,asd_top.gds asd_top.v asd_top.spef asd_row.spef asd_fe.spef asd_top.pins.csv) &: $(HANDOFF)/work/$(1)/files.inputs
	@mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_TOP_$(1))/final.gds $(HANDOFF)/$(1)/asd_top.gds
	cat $(HANDOFF_ROW_$(1))/final.v $(HANDOFF_FE_$(1))/final.v $(HANDOFF_TOP_$(1))/final.v > $(HANDOFF)/$(1)/asd_top.v
	cp $(HANDOFF_TOP_$(1))/final.spef $(HANDOFF)/$(1)/asd_top.spef
	cp $(HANDOFF_ROW_$(1))/final.spef $(HANDOFF)/$(1)/asd_row.spef
	cp $(HANDOFF_FE_$(1))/final.spef $(HANDOFF)/$(1)/asd_fe.spef
	cp constraints/asd_top.pins.csv $(HANDOFF)/$(1)/asd_top.pins.csv

# Abstract with pins and obstructions
$(HANDOFF)/work/$(1)/lef.inputs: $(HANDOFF_TOP_$(1))/final.odb flow/abstract.tcl flow/setup.tcl FORCE
	@$$(call handoff_stamp,)
$(HANDOFF)/$(1)/asd_top.lef: $(HANDOFF)/work/$(1)/lef.inputs
	$$(call handoff_stage,$(1),lef,LEVEL=asd_top IN_DB=$(HANDOFF_TOP_$(1))/final.odb VIEW=lef OUT_FILE=$$@ $$(call handoff_openroad,abstract))

# Partition timing views of the revision, which the top's views are timed through
$(HANDOFF)/work/$(1)/asd_row.inputs: $(HANDOFF_ROW_$(1))/final.odb $(HANDOFF_ROW_$(1))/final.spef constraints/asd_row.func.sdc \
  flow/abstract.tcl flow/clock.tcl flow/setup.tcl $(MACRO_LIBS) FORCE
	@$$(call handoff_stamp,$$(SS_LIBS) $$(TT_LIBS) $$(FF_LIBS) $(MACRO_LIBS) $(HANDOFF_PERIOD_$(1)))
$(HANDOFF)/work/$(1)/asd_fe.inputs: $(HANDOFF_FE_$(1))/final.odb $(HANDOFF_FE_$(1))/final.spef constraints/asd_fe.func.sdc \
  flow/abstract.tcl flow/clock.tcl flow/setup.tcl $(MACRO_LIBS) FORCE
	@$$(call handoff_stamp,$$(SS_LIBS) $$(TT_LIBS) $$(FF_LIBS) $(MACRO_LIBS) $(HANDOFF_PERIOD_$(1)))
$(HANDOFF)/work/$(1)/asd_row_%.lib: $(HANDOFF)/work/$(1)/asd_row.inputs
	$$(call handoff_stage,$(1),asd_row_$$*,LEVEL=asd_row SDC_FUNC=constraints/asd_row.func.sdc CORE_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  IN_DB=$(HANDOFF_ROW_$(1))/final.odb IN_SPEF=$(HANDOFF_ROW_$(1))/final.spef VIEW=$$* MACRO_LIBS_$$*="$(MACRO_LIBS)" OUT_FILE=$$@ \
	  $$(call handoff_openroad,abstract))
$(HANDOFF)/work/$(1)/asd_fe_%.lib: $(HANDOFF)/work/$(1)/asd_fe.inputs
	$$(call handoff_stage,$(1),asd_fe_$$*,LEVEL=asd_fe SDC_FUNC=constraints/asd_fe.func.sdc CORE_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  IN_DB=$(HANDOFF_FE_$(1))/final.odb IN_SPEF=$(HANDOFF_FE_$(1))/final.spef VIEW=$$* MACRO_LIBS_$$*="$(MACRO_LIBS)" OUT_FILE=$$@ \
	  $$(call handoff_openroad,abstract))

# Timing views of the macro, each corner in a session of its own
# The SDC leaves the inputs undriven for write_timing_model, so the chip's drivers time into the views' pins.
$(HANDOFF)/work/$(1)/timing.inputs: $(HANDOFF_TOP_$(1))/final.odb $(HANDOFF_TOP_$(1))/final.spef constraints/asd_top.func.sdc \
  flow/abstract.tcl flow/clock.tcl flow/setup.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/$(1)/asd_row_$(corner).lib $(HANDOFF)/work/$(1)/asd_fe_$(corner).lib) FORCE
	@$$(call handoff_stamp,$$(SS_LIBS) $$(TT_LIBS) $$(FF_LIBS) $(HANDOFF_PERIOD_$(1)))
$(HANDOFF)/$(1)/asd_top_%.lib: $(HANDOFF)/work/$(1)/timing.inputs
	$$(call handoff_stage,$(1),asd_top_$$*,LEVEL=asd_top SDC_FUNC=constraints/asd_top.func.sdc CORE_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  IN_DB=$(HANDOFF_TOP_$(1))/final.odb IN_SPEF=$(HANDOFF_TOP_$(1))/final.spef VIEW=$$* \
	  MACRO_LIBS_$$*="$(HANDOFF)/work/$(1)/asd_row_$$*.lib $(HANDOFF)/work/$(1)/asd_fe_$$*.lib" OUT_FILE=$(HANDOFF)/work/$(1)/asd_top_$$*.lib \
	  $$(call handoff_openroad,abstract))
	cp $(HANDOFF)/work/$(1)/asd_top_$$*.lib $$@

# Constraints of both modes, resolved on the routed tree
$(HANDOFF)/work/$(1)/sdc.inputs: $(HANDOFF_TOP_$(1))/final.odb $(HANDOFF_TOP_$(1))/final.spef constraints/asd_top.func.sdc constraints/asd_top.shift.sdc \
  flow/handoff.tcl flow/setup.tcl $(HANDOFF)/work/$(1)/asd_row_SS.lib $(HANDOFF)/work/$(1)/asd_fe_SS.lib FORCE
	@$$(call handoff_stamp,$$(SS_LIBS) $(HANDOFF_PERIOD_$(1)))
$(HANDOFF)/$(1)/asd_top.%.sdc: $(HANDOFF)/work/$(1)/sdc.inputs
	$$(call handoff_stage,$(1),sdc_$$*,LEVEL=asd_top MODE=$$* REVISION=$(1) SDC=constraints/asd_top.$$*.sdc CORE_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	  IN_DB=$(HANDOFF_TOP_$(1))/final.odb IN_SPEF=$(HANDOFF_TOP_$(1))/final.spef \
	  MACRO_LIBS_SS="$(HANDOFF)/work/$(1)/asd_row_SS.lib $(HANDOFF)/work/$(1)/asd_fe_SS.lib" OUT_FILE=$$@ $$(call handoff_openroad,handoff))

# Contents and their sources
$(HANDOFF)/$(1)/manifest.txt: $$(HANDOFF_VIEWS_$(1))
	{ echo "asd_top hand-off, $(1) revision, clk_core at $(HANDOFF_PERIOD_$(1)) ps"; \
	  echo "top from $(HANDOFF_TOP_$(1)), ROW from $(HANDOFF_ROW_$(1)), FE from $(HANDOFF_FE_$(1))"; \
	  echo "Each SPEF serves SS, TT and FF, since ASAP7 has one extraction rule set for every corner."; \
	  echo; cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$(HANDOFF_VIEWS_$(1))); } > $$@.new
	mv $$@.new $$@
	@cat $$@
endef

$(foreach revision,base eco,$(eval $(call handoff_revision,$(revision))))
