FLOW_HOME   ?= /opt/orfs/flow
NETLIST     ?= $(BUILD)/synth/chatham_itc.v
SCAN        ?= 0
EQ_DIR      := $(BUILD)/eqcheck
EQ_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
               $(wildcard $(EQ_LIB_DIR)/fakeram7_64x28.lib $(EQ_LIB_DIR)/fakeram_256x64.lib)
EQ_STAGES   ?= $(BUILD)/synth/stages
comma       := ,
empty       :=
space       := $(empty) $(empty)

# With scan the check runs in functional mode, and the chain outputs, which the
# RTL ties low, are left out.
ifeq ($(SCAN),1)
EQ_REMOVE    := --remove-port scan_out
EQ_CONSTANTS := scan_en: 0
else
EQ_REMOVE    :=
EQ_CONSTANTS :=
endif

.PHONY: equivalence
equivalence:
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@test $(words $(EQ_LIBS)) -eq 17 || { echo "eqcheck: expected 17 Liberty files in $(EQ_LIB_DIR), found $(words $(EQ_LIBS))"; exit 1; }
	rm -rf $(EQ_DIR)/job
	mkdir -p $(EQ_DIR)/job/in
	gatesyn ref --top chatham_itc $(addprefix --lib ,$(EQ_LIBS)) $(EQ_REMOVE) \
	  --findings $(EQ_DIR)/job/in/reference.findings -o $(EQ_DIR)/job/in/reference.v $(SYNTH_SOURCES) >$(EQ_DIR)/job/reference.log 2>&1 \
	  || { cat $(EQ_DIR)/job/reference.log; exit 1; }
ifeq ($(SCAN),1)
	tclsh tools/eqcheck_ports.tcl $(NETLIST) $(EQ_DIR)/job/in/netlist.v scan_out
else
	cp $(NETLIST) $(EQ_DIR)/job/in/netlist.v
endif
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_DIR)/job/in/stages; fi
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' \
	    -e 's|@CONSTANTS@|$(EQ_CONSTANTS)|' \
	    -e "s|@HINTS@|$$(test -d $(EQ_DIR)/job/in/stages && echo "'in/stages'")|" \
	    tools/eqcheck.job >$(EQ_DIR)/job/job.yaml
	cd $$(realpath $(EQ_DIR)/job) && eqcheck --config job.yaml >run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck: exit $$status"; exit $$status
