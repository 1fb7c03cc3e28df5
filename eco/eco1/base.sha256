# Release 1.1 as built from a397a73 at 8 threads: finish DEF, GDS (dates zeroed) and netlist
def	ae81b32d4ef9392991e72b323dc9b3272f29e036fa5d8518103199b2f7be6a7f
gds	f14cab20b0a529ae78e9a785ae1eb6b29f907757755b93653c3ab0214c6915af
netlist	b30a62d87ca9c62907de6a8d1737c68ed5dcc224e2ff6de29d00c13dbb87f9d3
