# MODEL AND TEST CASES
MODEL_BUILD := $(BUILD)/model
MODEL_RUN := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
	PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache python3

.PHONY: cases model-check
cases:
	$(MODEL_RUN) model/gen_cases.py tests/cases

model-check:
	$(MODEL_RUN) model/test_model.py
	$(MODEL_RUN) model/test_model.py --mutants
