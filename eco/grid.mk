# Grid ECO: M8, V8 and M9 of the supply nets changed on the released routed
# database, which the flow of flow/flow.mk rebuilds unchanged. The Makefile
# includes this file.

GRID := $(OUT)/grid
grid_inputs := $(OUT)/eco/ackagg.odb $(flow_common) $(REPO_DIR)/flow/stage.tcl \
    $(addprefix $(REPO_DIR)/eco/,grid.tcl grid_steps.tcl grid_bars.tcl)

.PHONY: grid

grid: $(GRID)/ackagg.gds

$(GRID)/stamp: $(OUT)/eco/ackagg.odb FORCE
	$(call stamp,$(grid_inputs),)

$(GRID)/ackagg.odb $(GRID)/ackagg.def $(GRID)/ackagg.v $(GRID)/ackagg.spef &: $(GRID)/stamp
	$(call run_layout,$(REPO_DIR)/eco/grid.tcl,$(GRID)/ackagg.log)
	@grep '^grid ECO:' $(GRID)/ackagg.log

$(GRID)/gds/stamp: $(GRID)/ackagg.def FORCE
	$(call stamp,$(GRID)/ackagg.def $(REPO_DIR)/flow/gds.py,ALLOW_EMPTY=$(GDS_ALLOW_EMPTY))

$(GRID)/ackagg.gds: $(GRID)/gds/stamp
	$(KLAYOUT) -zz -r $(REPO_DIR)/flow/gds.py -rd def_file=$(GRID)/ackagg.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(GRID)/gds.log 2>&1 \
	    || { tail -20 $(GRID)/gds.log; exit 1; }
