# Protocol models and reference model

MODEL_WORK ?= build/model

.PHONY: model model-test

# Model checks with rumur, about ten minutes on 4 threads
model:
	python3 -B model/run_models.py $(MODEL_WORK)

model-test:
	python3 -B -m pytest -q -p no:cacheprovider model/test_tl1_ref.py
