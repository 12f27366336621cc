# The 1.1 GHz speed grade, measured on release 1.2's layout

GRADE_PERIOD_PS = 909
GRADE_SDC       = constraints/func_1100mhz.sdc

.PHONY: grade-constraints grade-constraints-check

# Write the grade's functional constraints from the release's
grade-constraints:
	@$(PYTHON) scripts/grade_sdc.py --sdc $(FUNC_SDC) --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_SDC)

grade-constraints-check:
	@$(PYTHON) scripts/grade_sdc.py --sdc $(FUNC_SDC) --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_SDC) --check
