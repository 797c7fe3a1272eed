# Mask list of a metal-only ECO: make mask-list, mask-list-selftest

MASK_REFERENCE ?= build/final_eco1/layout/final.gds
MASK_CHANGED ?= build/final_eco2/layout/final.gds
MASK_REPORT ?= build/final_eco2/handoff/mask_list.rpt
MASK_TOP ?= intrados_tbs
MASK_THREADS ?= 4
mask_list = $(PYTHON_EXE) scripts/mask_list.py --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
  --tech-lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --threads $(MASK_THREADS)

# The GDS files are read as they stand and are never prerequisites, so that a
# mask list cannot start a rebuild of a released layout.
mask-list:
	@mkdir -p $(dir $(MASK_REPORT))
	$(mask_list) $(MASK_REFERENCE) $(MASK_CHANGED) $(MASK_TOP) $(MASK_REPORT)

# Self-test: a copy of the reference with one logic cell moved by a few sites
# must fail with that instance listed and base layers among the differences,
# and the reference against itself must pass with an empty list.
mask_selftest_dir = build/mask_selftest
MASK_SELFTEST_SITES ?= 4
mask_site_lef = $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

mask-list-selftest:
	@test -f $(MASK_REFERENCE) || { echo "no reference GDS $(MASK_REFERENCE)"; exit 1; }
	@mkdir -p $(mask_selftest_dir) && rm -f $(mask_selftest_dir)/moved_cell.*
	@width=$$(awk '$$1 == "SITE" { site = 1 } site && $$1 == "SIZE" { print $$2; exit }' $(mask_site_lef)); \
	[ -n "$$width" ] || { echo "no site width in $(mask_site_lef)"; exit 1; }; \
	$(PYTHON_EXE) scripts/move_gds_cell.py --top $(MASK_TOP) --sites $(MASK_SELFTEST_SITES) --site-width $$width \
	  --record $(mask_selftest_dir)/moved_cell.txt $(MASK_REFERENCE) $(mask_selftest_dir)/moved_cell.gds
	@test -s $(mask_selftest_dir)/moved_cell.txt || { echo "no cell was moved in the copy"; exit 1; }
	@name=$$(cut -d' ' -f1 $(mask_selftest_dir)/moved_cell.txt); \
	$(mask_list) $(MASK_REFERENCE) $(mask_selftest_dir)/moved_cell.gds $(MASK_TOP) $(mask_selftest_dir)/moved_cell.rpt; \
	status=$$?; report=$(mask_selftest_dir)/moved_cell.rpt; \
	grep -E '^[0-9]+/[0-9]+ ' $$report; grep -F -e "moved    $$name " -e 'Hierarchy changes' $$report; \
	if [ $$status -ne 1 ] || ! grep -q '^verdict: FAIL' $$report || ! grep -qF "moved    $$name " $$report \
	  || ! grep -q '^Hierarchy changes: 1$$' $$report \
	  || ! awk '$$1 ~ /^[0-9]+\/[0-9]+$$/ && $$2 == "no" { found = 1 } END { exit !found }' $$report; then \
	  echo "mask_list did not fail the moved cell $$name (exit $$status)"; exit 1; fi; \
	echo "mask_list failed the moved cell $$name, as it must"
	@$(mask_list) $(MASK_REFERENCE) $(MASK_REFERENCE) $(MASK_TOP) $(mask_selftest_dir)/same.rpt; \
	status=$$?; report=$(mask_selftest_dir)/same.rpt; \
	if [ $$status -ne 0 ] || ! grep -q '^verdict: PASS, no differences$$' $$report \
	  || grep -qE '^[0-9]+/[0-9]+ ' $$report || ! grep -q '^Hierarchy changes: 0$$' $$report; then \
	  echo "mask_list did not pass the reference against itself (exit $$status)"; exit 1; fi; \
	echo "mask_list passed the reference against itself with an empty list, as it must"

.PHONY: mask-list mask-list-selftest
