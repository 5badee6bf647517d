design = "design_eco.json"

# the bench run whose activity the power and IR checks read: this revision's workload test
[power]
workload = "revision=eco,test=workload"

[files]
synth = "build/vma-eco/1_synth.v"
odb = "build/vma-eco/6_final.odb"
gds = "build/vma-eco/6_final.gds"

[frozen]
start = "build/vma/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["slot_arb.retry_mark*"]
reason = "the sixteen retry-mark flops are new sinks on existing leaves of the clk tree"

[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2
