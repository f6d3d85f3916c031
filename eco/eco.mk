# Release 1.1 RTL: a copy of rtl/ with every patch in eco/ applied, in $(ECO_COPY)/rtl. The copy is
# remade when the content of a source or a patch changes, judged by the hashes in
# $(ECO_COPY)/rtl.sha256, and a file that comes out the same keeps its date. A patch must apply
# exactly, with no fuzz or offset, and a failure removes the copy.
ECO_COPY = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl bench-eco mutants-eco

# $(1) source folder, $(2) patches in order, $(3) copy folder, $(4) target name, $(5) the copy's
# subfolder, which is also the one folder that the patches may write
define patched_copy
@mkdir -p $(3)
@sources=$$(sha256sum $(1)/*.sv $(2) | sha256sum | cut -d ' ' -f 1); \
	copy=$$(cd $(3) && sha256sum $(5)/*.sv 2>/dev/null | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(3)/$(5).sha256 ] && [ "$$(cat $(3)/$(5).sha256)" = "$$sources $$copy" ]; then \
	  echo "$(4): $(3)/$(5) is up to date"; exit 0; fi; \
	rm -rf $(3)/$(5).sha256 $(3)/work; \
	mkdir -p $(3)/work/$(5); \
	cp $(1)/*.sv $(3)/work/$(5)/; \
	for patch in $(2); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(3)/work -i $(CURDIR)/$$patch \
	    > $(3)/patch.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -qE '^Hunk #' $(3)/patch.log; then \
	    cat $(3)/patch.log; echo "$(4): $$patch does not apply exactly"; rm -rf $(3)/$(5); exit 1; fi; \
	  echo "$(4): $$patch applied"; \
	done; \
	outside=$$(find $(3)/work -type f ! -path '$(3)/work/$(5)/*.sv'); \
	if [ -n "$$outside" ]; then echo "$(4): a patch writes outside $(5)/: $$outside"; rm -rf $(3)/$(5); exit 1; fi; \
	mkdir -p $(3)/$(5); \
	for file in $(3)/work/$(5)/*.sv; do \
	  cmp -s $$file $(3)/$(5)/$${file##*/} || cp $$file $(3)/$(5)/; \
	done; \
	for file in $(3)/$(5)/*; do \
	  [ -f $(3)/work/$(5)/$${file##*/} ] || rm -f $$file; \
	done; \
	rm -rf $(3)/work; \
	copy=$$(cd $(3) && sha256sum $(5)/*.sv | sha256sum | cut -d ' ' -f 1); \
	echo "$$sources $$copy" > $(3)/$(5).sha256; \
	echo "$(4): $(3)/$(5) written, $$(ls $(3)/$(5)/*.sv | wc -l) files"
endef

eco-rtl:
	$(call patched_copy,rtl,$(ECO_PATCHES),$(ECO_COPY),eco-rtl,rtl)

# testbench and mutants on the patched RTL
bench-eco: eco-rtl
	$(SIGNOFF) run signoff/sched_top_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench-sched_top_eco

mutants-eco: eco-rtl
	$(SIGNOFF) run signoff/sched_top_eco.toml -j $(NUM_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants-sched_top_eco
