design = "design.json"

[files]
synth = "build/vma/1_synth.v"
odb = "build/vma/6_final.odb"
gds = "build/vma/6_final.gds"
