# Hand-off views of tl1_slice

# Hand-off views: GDS, abstract, a timing model for each corner, netlist, parasitics and constraints
# Each timing model is written in a session of its own, from constraints without the driving cells,
# which would otherwise count the clock port's driver into every arc.
VIEW_CORNERS = slow typical fast
view_libs    = $(call cell_libs,$(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1)))),$(VT_FLAVOURS)) $(MACRO_LIBS)
VIEW_FILES   = $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v .spef .sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

views: $(VIEW_FILES)

$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef $(VIEW_DIR)/$(TOP).sdc: $(VIEW_DIR)/$(TOP).%: $(FINAL_ODB)
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_ODB:.odb=.$*) $@

$(VIEW_DIR)/work/func.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP)_slow.lib

$(VIEW_DIR)/$(TOP)_%.lib: $(FINAL_ODB) $(VIEW_DIR)/work/func.sdc flow/views.tcl
	@echo "views: $* corner, router log in $(VIEW_DIR)/work/$*.log"
	@VIEW_LIBS='$(call view_libs,$*)' FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_ODB:.odb=.spef) \
	    VIEW_SDC=$(VIEW_DIR)/work/func.sdc VIEW_CORNER=$* VIEW_LIB=$@ \
	    VIEW_LEF=$(if $(filter slow,$*),$(VIEW_DIR)/$(TOP).lef) \
	    $(call route,flow/views.tcl,$(VIEW_DIR)/work/$*.log) \
	    || { tail -n 20 $(VIEW_DIR)/work/$*.log; exit 1; }
