# Strict antenna run and metal density

MEASURE := build/measure
MEASURE_THREADS ?= 4
MEASURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
MEASURE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# layouts to measure
MEASURE_CLUSTER_GDS ?= build/cluster/fill/lid_cluster.gds
MEASURE_SLICE_GDS ?= build/slice/fill/lid_slice.gds

# A ratio up to 220 against the rule's 200 may stand, and the same tenth
# over every other antenna rule's limit.
ANTENNA_MARGIN ?= 1.1

.PHONY: antenna-strict density

antenna-strict:
	scripts/antenna_strict.sh $(MEASURE_CLUSTER_GDS) lid_cluster $(MEASURE)/antenna $(MEASURE_THREADS)
	python3 scripts/antenna_summary.py --report $(MEASURE)/antenna/antenna.lyrdb --margin $(ANTENNA_MARGIN) \
	  --csv $(MEASURE)/antenna/antenna_summary.csv

# The receiver's cell is empty in the GDS, so its outline comes from its LEF.
density:
	$(MEASURE_PYTHON) scripts/metal_density.py \
	  --design lid_slice=$(MEASURE_SLICE_GDS) --design lid_cluster=$(MEASURE_CLUSTER_GDS) \
	  --layer-properties $(MEASURE_KIT)/sg13g2.lyp --rule-values $(MEASURE_KIT)/drc/rule_decks/sg13g2_tech_default.json \
	  --lef views/lid_rx_phy.lef --area 'slice SRAMs=RM_IHPSG13_1P_*' --area 'receive SRAMs=RM_IHPSG13_2P_*' --area 'receiver=lid_rx_phy' --area 'slice logic=lid_slice' \
	  --jobs $(MEASURE_THREADS) --out $(MEASURE)/density

# clock gate groups of both levels
# Each enable's gate is set against the multiplexer that would replace it,
# from a trial of the same sources built without gates in a checkout of its
# own (make cluster-gds SYNTH_GATE_MIN_BITS=100000, then sign-off's power
# check alone into trial_power_slice and trial_power_cluster of its build
# folder, which GATE_TRIAL names).
GATE_TRIAL ?=

.PHONY: gate-groups
gate-groups:
	@if [ -z "$(GATE_TRIAL)" ]; then echo "FAIL gate-groups: set GATE_TRIAL to the trial's build folder"; exit 1; fi
	python3 scripts/gate_groups.py --netlist $(SLICE_SIGNOFF_RUN)/layout/final.v \
	  --power $(SLICE_SIGNOFF_RUN)/power/instances.tsv --trial-netlist $(GATE_TRIAL)/trial_power_slice/layout/final.v \
	  --trial-power $(GATE_TRIAL)/trial_power_slice/power/instances.tsv --out build/gate_groups_slice.tsv
	python3 scripts/gate_groups.py --netlist $(CLUSTER_SIGNOFF_RUN)/layout/final.v \
	  --power $(CLUSTER_SIGNOFF_RUN)/power/instances.tsv --trial-netlist $(GATE_TRIAL)/trial_power_cluster/layout/final.v \
	  --trial-power $(GATE_TRIAL)/trial_power_cluster/power/instances.tsv --out build/gate_groups_cluster.tsv
