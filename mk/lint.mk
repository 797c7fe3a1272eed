# Lint of the whole top by revision: make lint-base, make lint-final

.PHONY: lint-base lint-final

lint-base lint-final: lint-%:
	verilator --lint-only -Wall --top-module intrados_tbs lint/common.vlt lint/$*.vlt \
	  $$(grep -v '^#' rtl/files_$*.f) sim/fakeram_256x128.sv sim/ICGx2_ASAP7_75t_R.sv
