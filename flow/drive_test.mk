# drive test of the spare pool: a net of six spare inputs, about 130 um each way from a middle cluster's
# x8 spare (about 260 um half-perimeter), planted on a scratch copy of the routed layout, routed with every
# other net held, and judged by the sign-off's own extraction and electrical check at SS; then the same net
# driven from its west end. The scratch copies are removed afterwards; nothing of them ships.
# make drive_test DRIVE_CASE=middle|end
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
DRIVE_DIR = $(BUILD)/drive_test
DRIVE_CASE ?= middle
# clusters of the current layout: c01 and c02 on the west edge (x 6.8 and 6.5 um, y 59.2 and 81.6 um), c56
# and c57 on the east edge (x 242.3 and 241.9 um, y 59.0 and 81.5 um), c26 a middle cluster between them
# (128.7, 83.5 um)
DRIVE_LOADS = spare_c02_nand2_0:A,spare_c02_nand2_1:A,spare_c01_nand2_0:A,spare_c57_nand2_0:A,spare_c57_nand2_1:A,spare_c56_nand2_0:A
DRIVE_DRIVER_middle = spare_c26_buf8_0
DRIVE_DRIVER_end = spare_c02_buf8_0
DRIVE_WORK = $(DRIVE_DIR)/$(DRIVE_CASE)

.PHONY: drive_test

drive_test: $(FLOW_DIR)/eco.odb $(SYNTH_DIR)/final.def
	rm -rf $(DRIVE_WORK)
	mkdir -p $(DRIVE_WORK)
	BASE_ODB=$(FLOW_DIR)/eco.odb DRIVER=$(DRIVE_DRIVER_$(DRIVE_CASE)) LOADS=$(DRIVE_LOADS) \
		CHANGED_NETS=$(DRIVE_WORK)/changed_nets.txt OUT_DEF=$(DRIVE_WORK)/planted.def RESULTS=$(DRIVE_WORK) \
		$(call pnr_run,flow/drive_test.tcl,$(DRIVE_WORK)/plant.log)
	python3 flow/eco_def.py hold --input $(DRIVE_WORK)/planted.def --changed $(DRIVE_WORK)/changed_nets.txt \
		--rerouted $(DRIVE_WORK)/rerouted_nets.txt --lef-list $(KIT)/lef.list --tech-lef $(TECH_LEF) \
		--new-cells no_new_cells --release-layers none --output $(DRIVE_WORK)/scratch.def
	SCRATCH_DEF=$(DRIVE_WORK)/scratch.def ECO_WORK=$(DRIVE_WORK) RESULTS=$(DRIVE_WORK) \
		$(call pnr_run,flow/eco_route.tcl,$(DRIVE_WORK)/route.log)
	python3 flow/eco_def.py splice --input $(DRIVE_WORK)/planted.def --rerouted $(DRIVE_WORK)/rerouted_nets.txt \
		--routed $(DRIVE_WORK)/scratch_routed.def --output $(DRIVE_WORK)/final.def
	sed -e 's|^include = .*|include = "signoff/mahaleb_ccd.limits.toml"\nname = "mahaleb_ccd-drive-$(DRIVE_CASE)"|' \
		-e 's|^def = .*|def = "$(DRIVE_WORK)/final.def"|' $(SIGNOFF_CONFIG) > $(DRIVE_WORK)/drive.toml
	-signoff run $(DRIVE_WORK)/drive.toml --only electrical --out $(DRIVE_WORK)/signoff > $(DRIVE_WORK)/signoff.log 2>&1
	SIGNOFF_DIR=$(DRIVE_WORK)/signoff KIT_DIR=$(KIT) openroad -no_splash -exit -threads $(THREADS) flow/drive_slew.tcl \
		> $(DRIVE_WORK)/slew.log 2>&1 || { tail -n 20 $(DRIVE_WORK)/slew.log; exit 1; }
	@# the logs stay; the scratch layout, its database and the sign-off's copies go
	cp $(DRIVE_WORK)/signoff.log $(DRIVE_DIR)/$(DRIVE_CASE)_signoff.log
	cp $(DRIVE_WORK)/slew.log $(DRIVE_DIR)/$(DRIVE_CASE)_slew.log
	cp $(DRIVE_WORK)/signoff/timing/func/SS/max_slew.rpt $(DRIVE_DIR)/$(DRIVE_CASE)_max_slew_ss.rpt
	cp $(DRIVE_WORK)/plant.log $(DRIVE_DIR)/$(DRIVE_CASE)_plant.log
	rm -rf $(DRIVE_WORK)
	@cat $(DRIVE_DIR)/$(DRIVE_CASE)_signoff.log
	@grep drive_slew $(DRIVE_DIR)/$(DRIVE_CASE)_slew.log
