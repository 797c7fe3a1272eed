# Lint of the whole top by revision: make lint-base, lint-final, lint-final_eco1, lint-final_eco2

.PHONY: lint-base lint-final lint-final_eco1 lint-final_eco2

lint_models := sim/fakeram_256x128.sv sim/ICGx2_ASAP7_75t_R.sv

lint-base lint-final: lint-%:
	verilator --lint-only -Wall --top-module intrados_tbs lint/common.vlt lint/$*.vlt \
	  $$(grep -v '^#' rtl/files_$*.f) $(lint_models)

# The ECO levels lint their patched copies of the final's sources
lint-final_eco1: $(ECO1_SRC)/patch.log
	verilator --lint-only -Wall --top-module intrados_tbs lint/common.vlt lint/final.vlt \
	  $$(grep -v '^#' $(ECO1_SRC)/rtl/files_final.f | sed 's#^rtl/#$(ECO1_SRC)/rtl/#') $(lint_models)

lint-final_eco2: $(ECO2_SRC)/patch.log
	verilator --lint-only -Wall --top-module intrados_tbs lint/common.vlt lint/final_eco2.vlt \
	  $$(grep -v '^#' $(ECO2_SRC)/rtl/files_final.f | sed 's#^rtl/#$(ECO2_SRC)/rtl/#') $(lint_models)
