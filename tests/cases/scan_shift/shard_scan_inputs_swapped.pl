# ===========================================================================
# shard_scan_inputs_swapped.pl : SI nets of two scan flops exchanged
# ===========================================================================

# Run as a filter of the whole netlist (perl -0777 -p).
my @inputs;
while (/\.SI\(([^)]*)\)/g) {
    push @inputs, $1;
}
my ($first, $second) = ($inputs[99], $inputs[2999]);
my $count = 0;
s{\.SI\(([^)]*)\)}{
    $count++;
    $count == 100  ? ".SI($second)" :
    $count == 3000 ? ".SI($first)"  : ".SI($1)"
}ge;
