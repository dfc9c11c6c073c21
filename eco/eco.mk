# ECO 1, the trigger count in empty events: a patched copy of the RTL, model
# and testbench, synthesized again, and a change made on the base's final
# database. The ECO's build has a folder and a make run of its own.
ECO1_BUILD := build/pfit_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCH := eco/trigger_count.patch
ECO1_COPIED := design.json rtl model tb
ECO1_MAKE := $(MAKE) --no-print-directory ECO=eco1 BUILD=$(ECO1_BUILD) DESIGN=$(ECO1_SOURCE)/design.json \
	SIGNOFF_CONFIG=signoff/pfit_eco1.toml SIGNOFF_OUT=build/signoff/pfit_eco1

ifeq ($(ECO),)

$(ECO1_SOURCE)/inputs.sha256: FORCE
	$(call content_stamp,echo $(ECO1_COPIED),$(ECO1_PATCH) eco/design_paths.py $$(find $(ECO1_COPIED) -type f | sort))

$(ECO1_SOURCE)/design.json: $(ECO1_SOURCE)/inputs.sha256
	find $(ECO1_SOURCE) -mindepth 1 -not -name inputs.sha256 -delete
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	python3 eco/design_paths.py $@ $(ECO1_SOURCE)

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/design.json

# the patched RTL synthesized, and the ECO on the base's final database
.PHONY: eco1
eco1: eco1-source final
	$(ECO1_MAKE) $(ECO1_BUILD)/synth/pfit.v final gds

# the ECO's views, sign-off and own checks, as for the base
.PHONY: eco1-handoff eco1-signoff eco1-handoff-refresh
eco1-handoff: eco1
	$(ECO1_MAKE) handoff

eco1-signoff: eco1
	$(ECO1_MAKE) signoff

# The committed abstract and models are the ECO's from release 1.2 on.
eco1-handoff-refresh: eco1
	$(ECO1_MAKE) handoff-refresh

# the proofs behind the mutant survivors, on the patched RTL
.PHONY: eco1-formal
eco1-formal: eco1-source
	$(ECO1_MAKE) -j 3 formal

# the patched testbench on the patched RTL, which CI runs so that the patch
# cannot fall behind the base
.PHONY: eco1-function
eco1-function: eco1-source
	$(SIGNOFF) run signoff/pfit_eco1.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff_eco1_function

endif
