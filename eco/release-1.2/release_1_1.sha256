# Release 1.1 checksums, written by make release-check from the build of run release-2 (commit a3d6691)
37746ffc5ccd2404f13c03f9d79fb8b3fc342f7dd68d8a4764817c78b1005370  final DEF
5bc8962cdcb63e4bdf35390beeeae94f26299374158f7b990740906b0065568d  final netlist
8794b7b8934477fd180c57544d4460495f9f37b1adc44ad59f616d8d8429d1b7  synthesized netlist without source attributes
