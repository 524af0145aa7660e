set output [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $output

# HELPERS ADDED TO EVERY MODULE
set helpers {
  // FOUR-STATE CONDITION CHECKS
  reg [8*96-1:0] xprop_scope;

  initial begin
    $sformat(xprop_scope, "%m");
  end

  function xprop_known;
    input            value;
    input [8*40-1:0] place;
    begin
      wlr_xprop_tb.conditions_checked = wlr_xprop_tb.conditions_checked + wlr_xprop_tb.checking;
      if (wlr_xprop_tb.checking && value !== 1'b0 && value !== 1'b1) begin
        if (wlr_xprop_tb.unknown_conditions < 10) begin
          $display("XPROP FAIL: condition at %0s is unknown in %0s at %0.3f ns", place, xprop_scope, $realtime);
        end
        wlr_xprop_tb.unknown_conditions = wlr_xprop_tb.unknown_conditions + 1;
      end
      xprop_known = value;
    end
  endfunction

  task xprop_select;
    input            value;
    input [8*40-1:0] place;
    begin
      wlr_xprop_tb.conditions_checked = wlr_xprop_tb.conditions_checked + wlr_xprop_tb.checking;
      if (wlr_xprop_tb.checking && value !== 1'b0 && value !== 1'b1) begin
        if (wlr_xprop_tb.unknown_conditions < 10) begin
          $display("XPROP FAIL: select at %0s is unknown in %0s at %0.3f ns", place, xprop_scope, $realtime);
        end
        wlr_xprop_tb.unknown_conditions = wlr_xprop_tb.unknown_conditions + 1;
      end
    end
  endtask

}

# QUALIFIED SELECTS
# Two combinational decodes read fields that have no reset and stay unknown
# while their entry is empty (the register number of a configuration read, the
# kind and phase of the packer's front entry). Their results are taken only
# while the qualifier named here is 1, so the select is judged only then.
set qualifiers {
  wlr_registers.v,read_register lookup
  wlr_packer.v,front_kind       front_valid
  wlr_packer.v,front_phase      front_valid
}

# INSTRUMENTED COPIES
# Icarus takes the else branch of an if on an unknown condition, and a case on
# an unknown select matches no item, so an unknown control value can stop
# there and never reach a port. Every if condition is passed through
# xprop_known, which returns it unchanged, and every case gets an
# xprop_select call in front. Functions are left alone, since the RTL uses
# them as constant functions.
set conditions 0
set selects 0

foreach source $sources {
  set name [file tail $source]
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in

  set text {}
  set number 0
  set in_function 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*function\M} $line]} {
      set in_function 1
    } elseif {[regexp {^\s*endfunction\M} $line]} {
      set in_function 0
    } elseif {$in_function} {
    } elseif {[regexp {^(\s*(?:end else )?)if \((.*)\) begin\s*$} $line -> lead condition]} {
      set line "${lead}if (xprop_known(|($condition), \"$name:$number\")) begin"
      incr conditions
    } elseif {[regexp {^(\s*)case \((.*)\)\s*$} $line -> lead select]} {
      set value "^($select)"
      if {[dict exists $qualifiers $name,$select]} {
        set value "([dict get $qualifiers $name,$select]) ? $value : 1'b0"
      }
      lappend text "${lead}xprop_select($value, \"$name:$number\");"
      incr selects
    } elseif {[regexp {\m(if|case|casez|casex)\M\s*\(} $line]} {
      puts stderr "$source:$number: condition in a form that is not instrumented: [string trim $line]"
      exit 1
    } elseif {[regexp {^endmodule} $line]} {
      lappend text [string trimright $helpers "\n"]
    }
    lappend text $line
  }

  set out [open [file join $output $name] w]
  puts -nonewline $out [join $text "\n"]
  close $out
}

puts "xprop conditions: $conditions if conditions and $selects case selects in [llength $sources] files"
if {$conditions == 0 || $selects == 0} {
  exit 1
}
