# Layout pictures of tl1_slice

# Small layout picture for the README, drawn from the final DEF
PICTURE_PNG   = runs/tl1_slice_layout.png
PICTURE_WIDTH = 420

.PHONY: picture
picture: $(FINAL_GDS)
	@PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(WORK_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(WORK_DIR)/picture.log; exit 1; }
	@echo "picture: $(PICTURE_PNG)"
