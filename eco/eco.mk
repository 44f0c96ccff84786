# ECO 1, the policy table clear: the released sources stay as they are, and
# the change is a patch applied to a copy of them under build/eco1/source

ECO1_SOURCE = $(BUILD_DIR)/eco1/source
ECO1_PATCHES = $(PROJECT_ROOT)/eco/eco1_rtl.patch $(PROJECT_ROOT)/eco/eco1_bench.patch

.PHONY: eco1_source eco1_bench

# copy of the sources with both patches, made afresh each time
eco1_source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done

# the patched design's bench, for the landing checks
eco1_bench: eco1_source
	$(SIGNOFF) run signoff/smilax_shp_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out build/signoff/bench_smilax_shp_eco1
