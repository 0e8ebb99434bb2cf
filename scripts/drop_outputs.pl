#!/usr/bin/env perl
# ------------------------------------------------------------------------
# drop_outputs.pl  Outputs of a flat netlist turned into wires
# ------------------------------------------------------------------------

# Usage: drop_outputs.pl NETLIST PORT...
# The netlist is edited in place. Each port leaves the module's port list
# and its output declaration becomes a wire, so that its driver stays.

use strict;
use warnings;

@ARGV >= 2 or die "usage: $0 NETLIST PORT...\n";
my ($file, @ports) = @ARGV;

open(my $in, '<', $file) or die "$0: cannot read $file: $!\n";
my $text = do { local $/; <$in> };
close($in);

for my $port (@ports) {
    my $name = quotemeta($port);
    $text =~ s/,\s*\b$name\b(?=[\s,)])// or die "$0: $port is not in the port list of $file\n";
    $text =~ s/\boutput\s+(\[\d+:\d+\]\s*)?$name;/wire $1$port;/ or die "$0: $port is not declared as an output in $file\n";
}

open(my $out, '>', $file) or die "$0: cannot write $file: $!\n";
print $out $text;
close($out);
