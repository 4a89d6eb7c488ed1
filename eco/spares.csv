instance,group,cell,drives,function
spare_g072_nand2x1_0,72,NAND2x1_ASAP7_75t_L,spare_g072_oai21x1_0/B,tri_valid or first_of_tile (from !tri_valid and !first_of_tile)
spare_g072_oai21x1_0,72,OAI21x1_ASAP7_75t_L,spare_g072_nor2x1_0/B,inverted value of first_of_tile when the head is free (end_of_tile if tri_valid else first_of_tile)
spare_g072_nor2x1_0,72,NOR2x1_ASAP7_75t_L,spare_g072_aoi21x1_0/B,value taken when the head is not held
spare_g072_aoi21x1_0,72,AOI21x1_ASAP7_75t_L,spare_g072_nand2x1_1/B,inverted next state before reset (first_of_tile kept while the head is held)
spare_g072_nand2x1_1,72,NAND2x1_ASAP7_75t_L,u_assembly.head[433]/D,next state of first_of_tile with the core reset setting it
spare_g003_nor2x1_0,3,NOR2x1_ASAP7_75t_L,spare_g003_nor2x1_1/A,ring read of ID answered (from !read answer and a nonzero slot address)
spare_g003_nor2x1_1,3,NOR2x1_ASAP7_75t_L,u_ring.ring_out_data[0]/D,ring slot bit 0 cleared on an ID read
spare_g003_oai21x1_0,3,OAI21x1_ASAP7_75t_L,u_ring.ring_out_data[1]/D,ring slot bit 1 set on an ID read
