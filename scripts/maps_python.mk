# Python environment of the maps and pictures

# The drop maps, the density picture and the routed picture import numpy, matplotlib and Pillow.
# make installs the versions of scripts/requirements-maps.txt from PyPI into an environment in the
# build folder, made from $(PYTHON), before the first target that draws, and makes it again when that
# list's content changes. MAP_PYTHON, given on the command line or in the environment, names an
# interpreter that already holds these packages, and then nothing is installed.
MAP_REQUIREMENTS = scripts/requirements-maps.txt
MAP_IMPORTS      = import numpy, matplotlib, PIL

ifeq ($(origin MAP_PYTHON),undefined)
MAP_ENV       = $(BASE_BUILD)/python
MAP_PYTHON    = $(MAP_ENV)/bin/python
MAP_ENV_READY = $(MAP_ENV)/requirements.txt

# The copy of the list in the environment says which versions it holds; a list that differs, or an
# environment that no longer imports, makes it again from nothing.
$(MAP_ENV_READY): FORCE
	@if cmp -s $(MAP_REQUIREMENTS) $@ && $(MAP_PYTHON) -c "$(MAP_IMPORTS)" 2>/dev/null; then exit 0; fi; \
	echo "maps: installing $(MAP_REQUIREMENTS) into $(MAP_ENV), log in $(MAP_ENV).log"; \
	rm -rf $(MAP_ENV) && mkdir -p $(dir $(MAP_ENV)) && \
	{ $(PYTHON) -m venv $(MAP_ENV) && \
	  $(MAP_PYTHON) -m pip install --disable-pip-version-check --no-input -r $(MAP_REQUIREMENTS); } \
	    > $(MAP_ENV).log 2>&1 \
	    || { tail -n 20 $(MAP_ENV).log; rm -rf $(MAP_ENV); \
	         echo "maps: $(MAP_ENV) could not be made; MAP_PYTHON=INTERPRETER names one with numpy, matplotlib and Pillow"; \
	         exit 1; }; \
	cp $(MAP_REQUIREMENTS) $@
else
MAP_ENV_READY =
endif

.PHONY: maps-python
maps-python: $(MAP_ENV_READY)
	@$(MAP_PYTHON) -c "$(MAP_IMPORTS)" || { echo "maps: $(MAP_PYTHON) cannot $(MAP_IMPORTS)"; exit 1; }
	@echo "maps: $(MAP_PYTHON) has numpy, matplotlib and Pillow"
