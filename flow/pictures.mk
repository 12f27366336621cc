# Layout pictures of tl1_slice

# The pictures draw the layout that is already built and never start a flow stage. Set PICTURE_DEF
# or DENSITY_DEF to draw another one.
PICTURE_DEF         ?= $(FLOW_DIR)/6_final.def
PICTURE_PNG          = runs/$(PRODUCT)_layout.png
PICTURE_WIDTH        = 700
PICTURE_SMALL_PNG    = runs/$(PRODUCT)_layout_small.png
PICTURE_SMALL_WIDTH  = 420
DENSITY_DEF         ?= $(FLOW_DIR)/3_place.def
DENSITY_PNG          = runs/$(PRODUCT)_density.png
DENSITY_BIN          = 4
ROUTED_PICTURE      ?= $(FLOW_DIR)/6_final.png
ROUTED_PNG           = runs/$(PRODUCT)_routed.png
ROUTED_WIDTH         = 640

.PHONY: pictures picture density-picture routed-picture
pictures: picture density-picture routed-picture

# Macros by role, supply straps and pin markers, drawn in the GUI offscreen
picture:
	@test -f $(PICTURE_DEF) || { echo "picture: $(PICTURE_DEF) is missing, run make final"; exit 1; }
	@mkdir -p $(WORK_DIR)
	@rm -f $(PICTURE_PNG) $(PICTURE_SMALL_PNG)
	@PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    PICTURE_SMALL_PNG=$(abspath $(PICTURE_SMALL_PNG)) PICTURE_SMALL_WIDTH=$(PICTURE_SMALL_WIDTH) \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_splash flow/picture.tcl > $(WORK_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(WORK_DIR)/picture.log; exit 1; }
	@grep "^picture:" $(WORK_DIR)/picture.log
	@test -s $(PICTURE_PNG) && test -s $(PICTURE_SMALL_PNG) || { echo "picture: no image written"; exit 1; }

# Standard-cell area per bin, with the macros by role
density-picture: $(MAP_ENV_READY)
	@test -f $(DENSITY_DEF) || { echo "density: $(DENSITY_DEF) is missing, run make place"; exit 1; }
	@$(MAP_PYTHON) scripts/layout_maps.py density $(DENSITY_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --bin $(DENSITY_BIN) --halo $(MACRO_HALO) --png $(DENSITY_PNG)

# The finish stage's picture of the routed layout, cells and wires, scaled down to commit
routed-picture: $(MAP_ENV_READY)
	@test -f $(ROUTED_PICTURE) || { echo "routed picture: $(ROUTED_PICTURE) is missing, run make final"; exit 1; }
	@$(MAP_PYTHON) -c "import sys; from PIL import Image; image = Image.open(sys.argv[1]).convert('RGB'); \
	    image.thumbnail((int(sys.argv[3]), 4 * int(sys.argv[3]))); \
	    image.quantize(colors=64).save(sys.argv[2], optimize=True)" $(ROUTED_PICTURE) $(ROUTED_PNG) $(ROUTED_WIDTH)
	@echo "routed picture: $(ROUTED_PNG) from $(ROUTED_PICTURE)"
