# Functional ECO 1 (release 1.5): odd lane parity and ID revision 2, made on release 1.4's
# routed databases

.PHONY: eco-source

ECO := build/eco1
ECO_PATCH := eco/eco1.patch

# Release 1.4's start
# The ECO edits release 1.4's databases, which make rebuilds from the unchanged sources. Their
# checksums were taken from a build of release 1.4 before the ECO work, and every run of the
# stages compares the rebuilt start with them. make eco-start-sums writes the file again.
ECO_START_SUMS := eco/start.sha256
ECO_START_FILES := tcd_port/synth/tcd_port.v rockling_tcd/synth/rockling_tcd.v \
	tcd_port/layout/final.def rockling_tcd/layout/final.def

.PHONY: eco-start-sums check-eco-start

eco-start-sums: $(addprefix build/,$(ECO_START_FILES))
	{ echo "# Release 1.4's synthesized netlists and final DEF files, written by make eco-start-sums"; \
	  cd build && sha256sum $(ECO_START_FILES); } > $(ECO_START_SUMS)

check-eco-start: $(addprefix build/,$(ECO_START_FILES))
	cd build && sha256sum --strict -c $(CURDIR)/$(ECO_START_SUMS)
