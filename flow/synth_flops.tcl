# Flop arrays as plain registers, named as in the RTL

# Every unpacked array in the RTL is a small flop array (the buffers are macros). We map them to registers
# before synthesis because Yosys otherwise widens the queues' order and address arrays into two long words and
# folds the read pointers of the tag, slot, beat and due arrays into their read ports. It then rebuilds them as
# renamed bits and as 52 unnamed copies of those pointers, which the sign-off comparison with the RTL cannot
# pair.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
