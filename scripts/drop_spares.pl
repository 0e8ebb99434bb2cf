#!/usr/bin/env perl
# ------------------------------------------------------------------------
# drop_spares.pl  Idle spare cells taken off a flat netlist
# ------------------------------------------------------------------------

# Usage: drop_spares.pl NETLIST PREFIX
# The netlist is edited in place. An instance whose name begins with
# PREFIX goes while it is idle: every input but the clock and scan pins
# is on a tie cell's net. Spares that a change has put to use stay, and so
# do the ties, which such a spare may still need. A net that an idle spare
# drove, and that still reaches another instance, is tied low: that is
# the next scan input after a spare flop.

use strict;
use warnings;

@ARGV == 2 or die "usage: $0 NETLIST PREFIX\n";
my ($file, $prefix) = @ARGV;

# Pin roles of the kit's cells
my %output = map { $_ => 1 } qw(Y QN H L);
my %scan   = map { $_ => 1 } qw(CLK SE SI);

open(my $in, '<', $file) or die "$0: cannot read $file: $!\n";
my @lines = <$in>;
close($in);

# Statements, each from its cell name to ");"
my @statements;
my $statement;
for my $line (@lines) {
    if (!defined($statement) && $line =~ /^\s*\S+\s+\S+\s*\(/) {
        $statement = '';
    }
    if (!defined($statement)) {
        push @statements, $line;
        next;
    }
    $statement .= $line;
    if ($line =~ /\);\s*$/) {
        push @statements, $statement;
        undef $statement;
    }
}
push @statements, $statement if defined($statement);

sub connections {
    my ($text) = @_;
    my @pairs;
    while ($text =~ /\.(\w+)\(\s*([^()]*?)\s*\)/g) {
        push @pairs, [$1, $2];
    }
    return @pairs;
}

# Nets driven by tie cells
my %tie;
for my $text (@statements) {
    next unless $text =~ /^\s*TIE\S*\s/;
    for my $pair (connections($text)) {
        $tie{$pair->[1]} = 1 if $output{$pair->[0]};
    }
}

# Idle spares
my $name = quotemeta($prefix);
my %driven;
my $count = 0;
my $used  = 0;
my $kept  = '';
for my $text (@statements) {
    if ($text !~ /^\s*\S+\s+$name\S*\s*\(/ || $text =~ /^\s*TIE/) {
        $kept .= $text;
        next;
    }
    my @pairs = connections($text);
    my @inputs = grep { !$output{$_->[0]} && !$scan{$_->[0]} } @pairs;
    if (grep { !$tie{$_->[1]} } @inputs) {
        $kept .= $text;
        $used++;
        next;
    }
    for my $pair (@pairs) {
        $driven{$pair->[1]} = 1 if $output{$pair->[0]} && $pair->[1] ne '';
    }
    $count++;
}
$count + $used > 0 or die "$0: no instance named $prefix* in $file\n";

# Nets left without their driver
my @tied;
for my $net (sort keys %driven) {
    my $pattern = quotemeta($net);
    push @tied, $net if $kept =~ /\.\w+\(\s*$pattern\s*\)/;
}
my $assigns = join('', map { "  assign $_ = 1'b0;\n" } @tied);
$kept =~ s/(\n\s*endmodule\b)/\n$assigns$1/ or die "$0: no endmodule in $file\n";

open(my $out, '>', $file) or die "$0: cannot write $file: $!\n";
print $out $kept;
close($out);
print "drop_spares: $count idle spares taken off, $used in use kept, ", scalar(@tied), " nets tied low\n";
