# ===========================================================================
# top_keepout_wire.pl : one signal wire drawn across the keep-out
# ===========================================================================

# Run as a filter of the whole DEF (perl -0777 -p). The wire runs on M4 from
# 40 um to 10 um west of the east die edge, 20 um above the south edge,
# on the first net of the NETS section.
my ($x_low, $y_low, $x_high, $y_high) = /DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)/;
my ($units) = /UNITS DISTANCE MICRONS (\d+)/;
my $west = $x_high - 40 * $units;
my $east = $x_high - 10 * $units;
my $height = $y_low + 20 * $units;
s/(\nNETS \d+ ;\n *- \S+ [^;]*?\+ USE SIGNAL)/$1\n      + ROUTED M4 ( $west $height ) ( $east * )/;
