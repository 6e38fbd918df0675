# make handoff: the views that chip integration takes of each level, written from the
# database that the level signs off ($(lane_variant) and $(profiler_variant) above), into
# $(HANDOFF_DIR)/LEVEL/ with a MANIFEST. doc/integration.rst describes them.
#
# Nothing here rebuilds a stage. The signed databases are read as they lie, through a
# content stamp rather than as prerequisites, so the stage rules above are never asked
# about them; a missing database stops the target. The lane's views come from the
# Makefile's own rule for build/lane/views, held to the signed database with -o.
#
# The target ends with an error when scripts/trunk_layers.tcl fails on a database, as
# `make signoff` does, but only after every view and both MANIFESTs are written.
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS = lane profiler
HANDOFF_MODES = func shift
handoff_openroad = openroad -exit -no_splash -threads $(NUM_CORES)
# sign-off's extraction corner for each timing corner
handoff_extraction_slow = slow_1p08V_125C
handoff_extraction_typ = typ_1p20V_25C
handoff_extraction_fast = fast_1p32V_m40C
handoff_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+local changes)
# a record line of the MANIFEST: file, source, command
handoff_record = printf '%s\t%s\t%s\n'

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

define handoff_level
$(1)_handoff_signoff = $(HANDOFF_DIR)/work/$(1)_signoff
$(1)_handoff_libs = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)
$(1)_handoff_spefs = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
$(1)_handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
$(1)_handoff_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $$($(1)_handoff_libs) \
	$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v $$($(1)_handoff_spefs) $$($(1)_handoff_sdcs)

# the signed database and the end-of-life settings, by content
$(HANDOFF_DIR)/$(1)/logs/source.sum: FORCE
	$$(call stamp,$($(1)_signed)/6_final.odb $($(1)_signed)/6_final.gds $($(1)_signed)/6_final.spef build/tech/end_of_life.sdc)

# netlists and parasitics from sign-off's own export and extraction of the database
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v $$($(1)_handoff_spefs) &: \
		$(HANDOFF_DIR)/$(1)/logs/source.sum signoff/$(1).toml
	signoff run signoff/$(1).toml -D variant=$($(1)_variant) -j $(NUM_CORES) --only parasitics \
		--out $$($(1)_handoff_signoff) > $(HANDOFF_DIR)/$(1)/logs/signoff_parasitics.log 2>&1 || \
		{ tail -20 $(HANDOFF_DIR)/$(1)/logs/signoff_parasitics.log; exit 1; }
	cp $$($(1)_handoff_signoff)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $$($(1)_handoff_signoff)/layout/final.pg.v $(HANDOFF_DIR)/$(1)/$(1).pg.v
	$(foreach corner,$(VIEW_CORNERS),cp $$($(1)_handoff_signoff)/parasitics/$(handoff_extraction_$(corner)).spef \
		$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef && ) true
	{ $(handoff_record) $(1).v "$($(1)_signed)/6_final.odb, exported by sign-off without its physical-only cells" \
		"signoff run signoff/$(1).toml -D variant=$($(1)_variant) --only parasitics --out $$($(1)_handoff_signoff) (layout/final.v)"; \
	$(handoff_record) $(1).pg.v "$($(1)_signed)/6_final.odb, exported by sign-off without its physical-only cells" \
		"the same run (layout/final.pg.v, write_verilog -include_pwr_gnd)"; \
	$(foreach corner,$(VIEW_CORNERS),$(handoff_record) $(1)_$(corner).spef "$($(1)_signed)/6_final.odb" \
		"the same run (parasitics/$(handoff_extraction_$(corner)).spef, extraction corner $(handoff_extraction_$(corner)))";) \
	} > $(HANDOFF_DIR)/$(1)/logs/signoff.rec

# constraints of each mode as an OpenROAD session reads them at all three corners,
# on sign-off's export and extraction, written out by write_sdc
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: \
		$$($(1)_handoff_spefs) flow/handoff_sdc.tcl constraints/$(1).sdc $(if $(filter profiler,$(1)),$$(lane_handoff_libs))
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_DB=$$($(1)_handoff_signoff)/layout/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_CORNER.spef \
		HANDOFF_SDC=$$@ $(handoff_openroad) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log 2>&1 || \
		{ tail -20 $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log; exit 1; }
	$(handoff_record) $$(@F) "$($(1)_signed)/6_final.odb, as exported and extracted by sign-off" \
		"HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_DB=$$($(1)_handoff_signoff)/layout/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_CORNER.spef HANDOFF_SDC=$$@ openroad flow/handoff_sdc.tcl (reads constraints/$(1).sdc with SIGNOFF_MODE=$$*)" \
		> $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.rec

# the trunk check, then the listing; the check's verdict goes into the listing
handoff-$(1): $$($(1)_handoff_files)
	DB=$($(1)_signed)/6_final.odb $(handoff_openroad) scripts/trunk_layers.tcl > $(HANDOFF_DIR)/$(1)/logs/trunk_layers.log 2>&1; \
		echo $$$$? > $(HANDOFF_DIR)/$(1)/logs/trunk_layers.rc
	tclsh flow/handoff_manifest.tcl $(HANDOFF_DIR)/$(1) $(1) $($(1)_variant) $($(1)_signed) "$$(handoff_commit)" \
		"DB=$($(1)_signed)/6_final.odb openroad -exit -no_splash scripts/trunk_layers.tcl"
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# lane: the views that the Makefile's rule for build/lane/views wrote, which the top's
# sign-off also reads. That rule is asked again with the signed GDS held as it is (-o),
# so it can write the views again but never starts the closing rounds; -B makes it write
# them when build/lane/views is not the signed variant's (another lane_variant).
lane_handoff_views = build/lane/views/lane.gds build/lane/views/lane.lef $(foreach corner,$(VIEW_CORNERS),build/lane/views/lane_$(corner).lib)
lane_handoff_current = cmp -s $(lane_signed)/6_final.gds build/lane/views/lane.gds && \
	cmp -s $(lane_views_results)/lane.lef build/lane/views/lane.lef \
	$(foreach corner,$(VIEW_CORNERS),&& cmp -s $(lane_views_results)/lane_$(corner).lib build/lane/views/lane_$(corner).lib)
$(HANDOFF_DIR)/lane/lane.gds $(HANDOFF_DIR)/lane/lane.lef $(lane_handoff_libs) &: \
		$(HANDOFF_DIR)/lane/logs/source.sum flow/write_views.tcl flow/handoff_views.tcl constraints/view.sdc constraints/lane.sdc
	$(MAKE) --no-print-directory $$($(lane_handoff_current) || echo -B) -o $(lane_signed)/6_final.gds \
		build/lane/views/lane.gds build/lane/views/lane.lef
	$(lane_handoff_current) || { echo "build/lane/views is not the views of $(lane_signed)"; exit 1; }
	cp $(lane_handoff_views) $(HANDOFF_DIR)/lane/
	{ $(handoff_record) lane.gds "$(lane_signed)/6_final.gds" \
		"make -o $(lane_signed)/6_final.gds build/lane/views/lane.gds (cp $(lane_signed)/6_final.gds), then cp build/lane/views/lane.gds"; \
	$(handoff_record) lane.lef "$(lane_signed)/6_final.odb" \
		"make -o $(lane_signed)/6_final.gds build/lane/views/lane.lef (flow/handoff_views.tcl through ORFS on sign-off's export of the database, write_abstract_lef -bloat_occupied_layers), then cp build/lane/views/lane.lef"; \
	$(foreach corner,$(VIEW_CORNERS),$(handoff_record) lane_$(corner).lib "$(lane_signed)/6_final.odb, as exported by sign-off, with sign-off's extraction $(view_extraction_$(corner)).spef" \
		"the same make: signoff run signoff/lane.toml -D variant=$(lane_variant) --only parasitics --out $(lane_views_signoff), then ORFS run RUN_SCRIPT=flow/handoff_views.tcl CORNERS=$(corner) FLOW_VARIANT=$(lane_variant) WORK_HOME=build/lane/views_work (one session, log build/lane/views_work/logs/$(PLATFORM)/lane/$(lane_variant)/7_views_$(corner).log, written $$(date -u -r build/lane/views/lane_$(corner).lib +%FT%TZ)), then cp build/lane/views/lane_$(corner).lib";) \
	} > $(HANDOFF_DIR)/lane/logs/views.rec

# profiler: the Makefile's rule for build/profiler/views would write into the signed
# database's folder, so the same script (flow/write_views.tcl, through
# flow/handoff_views.tcl) runs here in a work folder of the hand-off, each corner in an
# OpenROAD session of its own, on the lane's views. It reads sign-off's export of the
# database with sign-off's extraction at that corner: the flow's own 6_final.spef names
# 40 nets of the tree builder's clock-gate copies otherwise than the database, which
# leaves them without parasitics. The top's fitted wire values (flow/profiler/rc.tcl)
# name the slow and fast corners, which a session of one corner lacks, and go unused
# beside a SPEF, so the session takes the kit's values.
profiler_handoff_results = $(HANDOFF_DIR)/work/profiler/results/$(PLATFORM)/profiler/$(profiler_variant)
profiler_handoff_orfs = $(call orfs,profiler,$(profiler_variant)) WORK_HOME=$(abspath $(HANDOFF_DIR))/work/profiler \
	LAYER_PARASITICS_FILE= run RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl
define profiler_handoff_corner
	ln -sf $(abspath $(HANDOFF_DIR))/profiler/profiler_$(1).spef $(profiler_handoff_results)/6_final.spef
	$(profiler_handoff_orfs) RUN_LOG_NAME_STEM=7_views_$(1) CORNERS=$(1) > /dev/null
	cp $(profiler_handoff_results)/profiler_$(1).lib $(HANDOFF_DIR)/profiler/

endef
$(HANDOFF_DIR)/profiler/profiler.lef $(profiler_handoff_libs) &: $(HANDOFF_DIR)/profiler/logs/source.sum \
		$(profiler_handoff_spefs) flow/write_views.tcl flow/handoff_views.tcl constraints/view.sdc constraints/profiler.sdc \
		$(lane_handoff_libs) $(HANDOFF_DIR)/lane/lane.lef
	mkdir -p $(profiler_handoff_results)
	rm -f $(profiler_handoff_results)/profiler*.lib $(profiler_handoff_results)/profiler.lef
	ln -sf $(abspath $(profiler_handoff_signoff))/layout/final.odb $(profiler_handoff_results)/6_final.odb
	cp constraints/view.sdc $(profiler_handoff_results)/6_view.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call profiler_handoff_corner,$(corner)))
	cp $(profiler_handoff_results)/profiler.lef $(HANDOFF_DIR)/profiler/
	{ $(handoff_record) profiler.lef "$(profiler_signed)/6_final.odb, as exported by sign-off" \
		"make -f \$$FLOW_HOME/Makefile DESIGN_CONFIG=flow/profiler/config.mk FLOW_VARIANT=$(profiler_variant) WORK_HOME=$(HANDOFF_DIR)/work/profiler LAYER_PARASITICS_FILE= run RUN_SCRIPT=flow/handoff_views.tcl (write_abstract_lef -bloat_occupied_layers, in the fast session)"; \
	$(foreach corner,$(VIEW_CORNERS),$(handoff_record) profiler_$(corner).lib "$(profiler_signed)/6_final.odb, as exported by sign-off, with profiler_$(corner).spef; lanes by build/lane/views/lane_$(corner).lib" \
		"make -f \$$FLOW_HOME/Makefile DESIGN_CONFIG=flow/profiler/config.mk FLOW_VARIANT=$(profiler_variant) WORK_HOME=$(HANDOFF_DIR)/work/profiler LAYER_PARASITICS_FILE= run RUN_SCRIPT=flow/handoff_views.tcl CORNERS=$(corner) (one session, log $(HANDOFF_DIR)/work/profiler/logs/$(PLATFORM)/profiler/$(profiler_variant)/7_views_$(corner).log)";) \
	} > $(HANDOFF_DIR)/profiler/logs/views.rec

$(HANDOFF_DIR)/profiler/profiler.gds: $(HANDOFF_DIR)/profiler/logs/source.sum
	cp $(profiler_signed)/6_final.gds $@
	$(handoff_record) profiler.gds "$(profiler_signed)/6_final.gds, with the lanes' and memories' layouts merged in" \
		"cp $(profiler_signed)/6_final.gds $@" > $(HANDOFF_DIR)/profiler/logs/gds.rec

# both levels, then a plain verdict of the trunk checks; a failed check fails the target
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@status=0; for level in $(HANDOFF_LEVELS); do \
		echo "handoff $$level: $(HANDOFF_DIR)/$$level/MANIFEST"; \
		rc=$$(cat $(HANDOFF_DIR)/$$level/logs/trunk_layers.rc); \
		verdict=$$(grep -E '^trunk_layers' $(HANDOFF_DIR)/$$level/logs/trunk_layers.log | tail -1); \
		echo "handoff $$level: scripts/trunk_layers.tcl exit $$rc: $${verdict:-no verdict, see $(HANDOFF_DIR)/$$level/logs/trunk_layers.log}"; \
		[ "$$rc" = 0 ] || status=1; \
	done; \
	[ $$status = 0 ] || echo "handoff: the views are written, and the trunk check FAILED (see above): the target fails"; \
	exit $$status
