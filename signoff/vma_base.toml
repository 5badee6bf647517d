design = "design.json"

# the bench run whose activity the power and IR checks read: this revision's workload test
[power]
workload = "test=workload"

[files]
synth = "build/vma/1_synth.v"
odb = "build/vma/6_final.odb"
gds = "build/vma/6_final.gds"
