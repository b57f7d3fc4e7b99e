# Scan inputs of two flops of chain 5 swapped
# expect: ^ +5 .*length [0-9]+ against [0-9]+ in the report

# Swap the SI nets of stages 100 and 300
# Stage 300 then follows stage 99, and stages 100 to 299 shift round a loop off the chain.
set insts [dict get [chain_trace $block 5] insts]
if {[llength $insts] < 301} {
    error "case: chain 5 has only [llength $insts] flops"
}
set first [[lindex $insts 100] findITerm SI]
set second [[lindex $insts 300] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
puts "case: swapping SI of [[lindex $insts 100] getName] and [[lindex $insts 300] getName]"
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
