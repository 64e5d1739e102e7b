# Settings of a small strip with two banks and a 3 x 2 spare grid
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

export BPU_SPARES_TIE         = TIELOx1_ASAP7_75t_L
export BPU_SPARES_FETCH_READY = SDFHx1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_R:2 \
                                INVx1_ASAP7_75t_R:1
export BPU_SPARES_BANK        = NAND2x1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:1
export BPU_SPARES_SPREAD      = NOR2x1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:1
export BPU_SPARES_PITCH       = 18
export BPU_SPARES_LINES       = 2
