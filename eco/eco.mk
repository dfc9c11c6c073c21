# ECO 2, single-pass pulse records: a patched copy of the RTL, model and
# testbench, synthesized again, and a change in metal alone on the base's
# final database. The ECO's build has a folder and a make run of its own.
ECO2_BUILD := build/pfit_eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCH := eco/single_pass.patch
ECO2_COPIED := design.json rtl model tb formal
ECO2_MAKE := $(MAKE) --no-print-directory ECO=eco2 BUILD=$(ECO2_BUILD) DESIGN=$(ECO2_SOURCE)/design.json \
	SIGNOFF_CONFIG=signoff/pfit_eco2.toml SIGNOFF_OUT=build/signoff/pfit_eco2

ifeq ($(ECO),)

$(ECO2_SOURCE)/inputs.sha256: FORCE
	$(call content_stamp,echo $(ECO2_COPIED),$(ECO2_PATCH) eco/design_paths.py $$(find $(ECO2_COPIED) -type f | sort))

$(ECO2_SOURCE)/design.json: $(ECO2_SOURCE)/inputs.sha256
	find $(ECO2_SOURCE) -mindepth 1 -not -name inputs.sha256 -delete
	cp -r $(ECO2_COPIED) $(ECO2_SOURCE)/
	patch -d $(ECO2_SOURCE) -p1 --batch --forward --no-backup-if-mismatch --quiet < $(ECO2_PATCH)
	python3 eco/design_paths.py $@ $(ECO2_SOURCE)

.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE)/design.json

# the patched RTL synthesized, and the ECO on the base's final database,
# which must be release 1.3's byte for byte
.PHONY: eco2
eco2: eco2-source final
	sha256sum --check --quiet eco/base_def.sha256
	$(ECO2_MAKE) $(ECO2_BUILD)/synth/pfit.v final gds

# the ECO's views, sign-off and own checks, as for the base
.PHONY: eco2-handoff eco2-signoff eco2-handoff-refresh
eco2-handoff: eco2
	$(ECO2_MAKE) handoff

eco2-signoff: eco2
	$(ECO2_MAKE) signoff

# The committed abstract, models and spare list are the ECO's from release
# 1.4 on.
eco2-handoff-refresh: eco2
	$(ECO2_MAKE) handoff-refresh

# the proofs behind the mutant survivors, on the patched RTL
.PHONY: eco2-formal
eco2-formal: eco2-source
	$(ECO2_MAKE) -j 3 formal

# the patched testbench, coverage and mutants on the patched RTL, which CI
# runs so that the patch cannot fall behind the base
.PHONY: eco2-function
eco2-function: eco2-source
	$(SIGNOFF) run signoff/pfit_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_eco2_function

endif
