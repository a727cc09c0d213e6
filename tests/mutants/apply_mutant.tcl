#!/usr/bin/env tclsh
# Copies release 1.0's RTL into OUT/rtl and applies one surviving mutant of the sign-off draw.
# Usage: tclsh tests/mutants/apply_mutant.tcl NAME OUT
#   The RTL is taken from MUTANT_RTL, build/release_1_0/src/rtl by default (make release-sources).
#   NAME: tile5 tile10 tile19 tile21 top16 top26 top32, or none for a plain copy

set root [file normalize [file join [file dirname [info script]] .. ..]]
lassign $argv name out
if {$name eq "" || $out eq ""} {
    puts stderr "usage: apply_mutant.tcl NAME OUT"
    exit 2
}

set source_dir [file join $root build release_1_0 src rtl]
if {[info exists env(MUTANT_RTL)]} {
    set source_dir $env(MUTANT_RTL)
}
if {![file isdirectory $source_dir]} {
    puts stderr "apply_mutant: no RTL folder $source_dir"
    exit 1
}
file delete -force [file join $out rtl]
file mkdir [file join $out rtl]
foreach source [glob [file join $source_dir *.sv]] {
    file copy $source [file join $out rtl]
}

# Replaces text that must occur exactly once in the copy of FILE
proc edit {file old new} {
    global out
    set path [file join $out rtl $file]
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set count 0
    set from 0
    while {[set at [string first $old $text $from]] >= 0} {
        incr count
        set from [expr {$at + 1}]
    }
    if {$count != 1} {
        puts stderr "apply_mutant: '$old' occurs $count times in $file"
        exit 1
    }
    set at [string first $old $text]
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Passes a flag down from trg_tile through trg_section to trg_section_loop,
# so that only the section given by INDEX carries the change
proc section_flag {index} {
    edit trg_section_loop.sv "module trg_section_loop (" \
        "module trg_section_loop #(\n  parameter bit MUTANT = 1'b0\n) ("
    edit trg_section.sv "module trg_section (" \
        "module trg_section #(\n  parameter bit MUTANT = 1'b0\n) ("
    edit trg_section.sv "  trg_section_loop u_loop (" \
        "  trg_section_loop #(.MUTANT(MUTANT)) u_loop ("
    edit trg_tile.sv "    trg_section u_allpass (" \
        "    trg_section #(.MUTANT(s == $index)) u_allpass ("
}

switch -- $name {
    none {
    }
    tile5 {
        # u_envelope.tag_line is never reset
        edit trg_envelope.sv \
{  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_line <= '0;
    end else begin
      tag_line <= {tag_line[1:0], tag_in};
    end
  end} \
{  always_ff @(posedge clk) begin
    tag_line <= {tag_line[1:0], tag_in};
  end}
    }
    tile10 {
        # sample is never reset
        edit trg_tile.sv "      sample       <= '0;\n" ""
        edit trg_tile.sv "      sample       <= smp_in;\n" ""
        edit trg_tile.sv "  // All-pass cascade, X = 4 * sample" \
"  always_ff @(posedge clk_core) begin
    sample <= smp_in;
  end

  // All-pass cascade, X = 4 * sample"
    }
    tile19 {
        # u_section[0]: bit 4 of the odd sum inverted ahead of the c0 term of chunk 4
        section_flag 0
        edit trg_section_loop.sv \
"      sum_odd  = sum_odd + (33'(pick(y_odd\[3*j +: 3\]" \
"      if (MUTANT && j == 4)
        sum_odd\[4\] = ~sum_odd\[4\];
      sum_odd  = sum_odd + (33'(pick(y_odd\[3*j +: 3\]"
    }
    tile21 {
        # u_section[1]: bit 0 of the odd sum stuck at 1 ahead of the c1 term of chunk 2
        section_flag 1
        edit trg_section_loop.sv \
"      sum_odd  = sum_odd + (33'(pick(y_even\[3*j +: 3\]" \
"      if (MUTANT && j == 2)
        sum_odd\[0\] = 1'b1;
      sum_odd  = sum_odd + (33'(pick(y_even\[3*j +: 3\]"
    }
    top16 {
        # u_tile3: bit 1 of the warm-up count's increment inverted
        edit trg_tile.sv "  parameter int SECTIONS = 2\n" \
            "  parameter int SECTIONS = 2,\n  parameter bit MUTANT = 1'b0\n"
        edit trg_tile.sv "      warmup_count <= warmup_count + 5'd1;" \
            "      warmup_count <= (warmup_count + 5'd1) ^ (MUTANT ? 5'd2 : 5'd0);"
        edit inari_trg.sv "  trg_tile u_tile3 (" "  trg_tile #(.MUTANT(1'b1)) u_tile3 ("
    }
    top26 {
        # u_feeder.stage is never reset
        edit trg_feeder.sv "      stage   <= '0;\n" ""
        edit trg_feeder.sv "      stage   <= capture;\n" ""
        edit trg_feeder.sv "  // Active alignment" \
"  always_ff @(posedge clk) begin
    stage <= capture;
  end

  // Active alignment"
    }
    top32 {
        # '!dropped' stuck at 1 in the logic of apply alone
        edit trg_core_ctrl.sv \
"          if (commit_count == 6'd2) begin
            commit_count <= '0;
" \
"          if (commit_count == 6'd2) begin
            commit_count <= '0;
            if (commit_sync)
              apply <= 1'b1;
"
    }
    default {
        puts stderr "apply_mutant: unknown mutant $name"
        exit 2
    }
}
puts "apply_mutant: $name in [file join $out rtl]"
