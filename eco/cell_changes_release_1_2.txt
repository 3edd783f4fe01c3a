# Written by make eco-cell-changes-expected from the cell changes of a clean-checkout rebuild of release 1.2 (commit 1ffbeca, NUM_CORES=12)
added eco1_cell_100 XOR2x2_ASAP7_75t_L
added eco1_cell_101 AND2x2_ASAP7_75t_L
added eco1_cell_102 NAND2x1_ASAP7_75t_L
added eco1_cell_103 AND3x1_ASAP7_75t_L
added eco1_cell_104 OR3x1_ASAP7_75t_L
added eco1_cell_105 OR3x1_ASAP7_75t_L
added eco1_cell_106 NAND2x1_ASAP7_75t_L
added eco1_cell_107 AND3x1_ASAP7_75t_L
added eco1_cell_108 OAI21x1_ASAP7_75t_L
added eco1_cell_109 AND3x1_ASAP7_75t_L
added eco1_cell_110 XOR2x2_ASAP7_75t_L
added eco1_cell_111 AND2x2_ASAP7_75t_L
added eco1_cell_112 NAND2x1_ASAP7_75t_L
added eco1_cell_113 AND3x1_ASAP7_75t_L
added eco1_cell_114 NAND2x1_ASAP7_75t_L
added eco1_cell_115 AND3x1_ASAP7_75t_L
added eco1_cell_116 OR2x2_ASAP7_75t_L
added eco1_cell_117 NAND2x1_ASAP7_75t_L
added eco1_cell_118 AND3x1_ASAP7_75t_L
added eco1_cell_119 NAND2x1_ASAP7_75t_L
added eco1_cell_120 AND3x1_ASAP7_75t_L
added eco1_cell_121 OR2x2_ASAP7_75t_L
added eco1_cell_122 NAND2x1_ASAP7_75t_L
added eco1_cell_123 AND3x1_ASAP7_75t_L
added eco1_cell_124 NAND2x1_ASAP7_75t_L
added eco1_cell_125 AND3x1_ASAP7_75t_L
added eco1_cell_126 INVx1_ASAP7_75t_L
added eco1_cell_127 AOI21x1_ASAP7_75t_L
added eco1_cell_128 OR2x2_ASAP7_75t_L
added eco1_cell_129 INVx1_ASAP7_75t_L
added eco1_cell_130 AOI21x1_ASAP7_75t_L
added eco1_cell_19 OR2x2_ASAP7_75t_L
added eco1_cell_21 OA21x2_ASAP7_75t_L
added eco1_cell_23 OR5x1_ASAP7_75t_L
added eco1_cell_24 OR4x1_ASAP7_75t_L
added eco1_cell_25 OR5x1_ASAP7_75t_L
added eco1_cell_26 OR4x1_ASAP7_75t_L
added eco1_cell_27 INVx1_ASAP7_75t_L
added eco1_cell_28 OR3x1_ASAP7_75t_L
added eco1_cell_29 OR2x2_ASAP7_75t_L
added eco1_cell_30 OR3x1_ASAP7_75t_L
added eco1_cell_31 OAI21x1_ASAP7_75t_L
added eco1_cell_32 AND3x1_ASAP7_75t_L
added eco1_cell_33 XOR2x2_ASAP7_75t_L
added eco1_cell_34 AND2x2_ASAP7_75t_L
added eco1_cell_35 NAND2x1_ASAP7_75t_L
added eco1_cell_36 AND3x1_ASAP7_75t_L
added eco1_cell_37 INVx1_ASAP7_75t_L
added eco1_cell_38 OAI21x1_ASAP7_75t_L
added eco1_cell_39 OR3x1_ASAP7_75t_L
added eco1_cell_40 OR2x2_ASAP7_75t_L
added eco1_cell_41 OR3x1_ASAP7_75t_L
added eco1_cell_42 OR2x2_ASAP7_75t_L
added eco1_cell_43 OAI21x1_ASAP7_75t_L
added eco1_cell_44 AND3x1_ASAP7_75t_L
added eco1_cell_45 OR3x1_ASAP7_75t_L
added eco1_cell_46 OR3x1_ASAP7_75t_L
added eco1_cell_47 NAND2x1_ASAP7_75t_L
added eco1_cell_48 OA211x2_ASAP7_75t_L
added eco1_cell_50 OR2x2_ASAP7_75t_L
added eco1_cell_51 NAND2x1_ASAP7_75t_L
added eco1_cell_52 AND3x1_ASAP7_75t_L
added eco1_cell_53 NAND2x1_ASAP7_75t_L
added eco1_cell_54 AND3x1_ASAP7_75t_L
added eco1_cell_55 OAI21x1_ASAP7_75t_L
added eco1_cell_56 AND3x1_ASAP7_75t_L
added eco1_cell_57 XOR2x2_ASAP7_75t_L
added eco1_cell_58 AND2x2_ASAP7_75t_L
added eco1_cell_59 NAND2x1_ASAP7_75t_L
added eco1_cell_60 AND3x1_ASAP7_75t_L
added eco1_cell_61 OAI21x1_ASAP7_75t_L
added eco1_cell_62 AND3x1_ASAP7_75t_L
added eco1_cell_63 XOR2x2_ASAP7_75t_L
added eco1_cell_64 AND2x2_ASAP7_75t_L
added eco1_cell_65 NAND2x1_ASAP7_75t_L
added eco1_cell_66 AND3x1_ASAP7_75t_L
added eco1_cell_67 OR2x2_ASAP7_75t_L
added eco1_cell_68 NAND2x1_ASAP7_75t_L
added eco1_cell_69 AND3x1_ASAP7_75t_L
added eco1_cell_70 NAND2x1_ASAP7_75t_L
added eco1_cell_71 AND3x1_ASAP7_75t_L
added eco1_cell_76 OR3x1_ASAP7_75t_L
added eco1_cell_77 NOR2x1_ASAP7_75t_L
added eco1_cell_78 OR3x1_ASAP7_75t_L
added eco1_cell_79 OR4x1_ASAP7_75t_L
added eco1_cell_80 OR4x1_ASAP7_75t_L
added eco1_cell_81 OR4x1_ASAP7_75t_L
added eco1_cell_82 OR3x1_ASAP7_75t_L
added eco1_cell_83 OR3x1_ASAP7_75t_L
added eco1_cell_84 XOR2x2_ASAP7_75t_L
added eco1_cell_85 AND2x2_ASAP7_75t_L
added eco1_cell_86 OR2x2_ASAP7_75t_L
added eco1_cell_87 XOR2x2_ASAP7_75t_L
added eco1_cell_88 AND2x2_ASAP7_75t_L
added eco1_cell_89 NAND2x1_ASAP7_75t_L
added eco1_cell_90 AND3x1_ASAP7_75t_L
added eco1_cell_91 INVx1_ASAP7_75t_L
added eco1_cell_92 AO21x1_ASAP7_75t_L
added eco1_cell_93 OR3x1_ASAP7_75t_L
added eco1_cell_94 OR3x1_ASAP7_75t_L
added eco1_cell_95 OR2x2_ASAP7_75t_L
added eco1_cell_96 OR3x1_ASAP7_75t_L
added eco1_cell_97 OR2x2_ASAP7_75t_L
added eco1_cell_98 OAI21x1_ASAP7_75t_L
added eco1_cell_99 AND3x1_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_180_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_181_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_182_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_183_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_184_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_192_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_193_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_194_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_195_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_196_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_197_clk_regs BUFx12_ASAP7_75t_L
added eco1_clkbuf_clkbuf_leaf_198_clk_regs BUFx12_ASAP7_75t_L
added eco1_repair_1 BUFx2_ASAP7_75t_L
added eco1_repair_10 BUFx2_ASAP7_75t_L
added eco1_repair_11 BUFx2_ASAP7_75t_L
added eco1_repair_12 BUFx2_ASAP7_75t_L
added eco1_repair_13 BUFx2_ASAP7_75t_L
added eco1_repair_14 BUFx2_ASAP7_75t_L
added eco1_repair_15 BUFx2_ASAP7_75t_L
added eco1_repair_16 BUFx2_ASAP7_75t_L
added eco1_repair_17 BUFx2_ASAP7_75t_L
added eco1_repair_18 BUFx2_ASAP7_75t_L
added eco1_repair_19 BUFx2_ASAP7_75t_L
added eco1_repair_2 BUFx2_ASAP7_75t_L
added eco1_repair_20 BUFx2_ASAP7_75t_L
added eco1_repair_21 BUFx2_ASAP7_75t_L
added eco1_repair_22 BUFx2_ASAP7_75t_L
added eco1_repair_23 BUFx2_ASAP7_75t_L
added eco1_repair_24 BUFx2_ASAP7_75t_L
added eco1_repair_25 BUFx2_ASAP7_75t_L
added eco1_repair_26 BUFx2_ASAP7_75t_L
added eco1_repair_27 BUFx2_ASAP7_75t_L
added eco1_repair_28 BUFx2_ASAP7_75t_L
added eco1_repair_29 BUFx2_ASAP7_75t_L
added eco1_repair_3 BUFx2_ASAP7_75t_L
added eco1_repair_30 BUFx2_ASAP7_75t_L
added eco1_repair_31 BUFx2_ASAP7_75t_L
added eco1_repair_32 BUFx2_ASAP7_75t_L
added eco1_repair_33 BUFx2_ASAP7_75t_L
added eco1_repair_4 BUFx2_ASAP7_75t_L
added eco1_repair_5 BUFx2_ASAP7_75t_L
added eco1_repair_6 BUFx2_ASAP7_75t_L
added eco1_repair_7 BUFx2_ASAP7_75t_L
added eco1_repair_8 BUFx2_ASAP7_75t_L
added eco1_repair_9 BUFx2_ASAP7_75t_L
removed _110394_ OR3x1_ASAP7_75t_L
removed _110395_ AND2x2_ASAP7_75t_L
removed _110397_ OR3x1_ASAP7_75t_L
removed _110398_ OR3x1_ASAP7_75t_L
removed _110399_ OR3x1_ASAP7_75t_L
removed _110400_ OR2x2_ASAP7_75t_L
removed _110401_ OR3x1_ASAP7_75t_L
removed _110402_ OR3x1_ASAP7_75t_L
removed _110403_ OR2x2_ASAP7_75t_L
removed _110404_ OR3x1_ASAP7_75t_L
removed _110405_ OR2x2_ASAP7_75t_L
removed _110406_ NAND2x1_ASAP7_75t_L
removed _110407_ AND3x1_ASAP7_75t_L
removed _110408_ OR3x1_ASAP7_75t_L
removed _110409_ NAND2x1_ASAP7_75t_L
removed _110410_ AND3x1_ASAP7_75t_L
removed _110411_ NAND2x1_ASAP7_75t_L
removed _110412_ AND3x1_ASAP7_75t_L
removed _110413_ NAND2x1_ASAP7_75t_L
removed _110414_ AND3x1_ASAP7_75t_L
removed _110415_ OR2x2_ASAP7_75t_L
removed _110416_ NAND2x1_ASAP7_75t_L
removed _110417_ AND3x1_ASAP7_75t_L
removed _110418_ NAND2x1_ASAP7_75t_L
removed _110419_ AND3x1_ASAP7_75t_L
removed _110420_ OR3x1_ASAP7_75t_L
removed _110421_ NAND2x1_ASAP7_75t_L
removed _110422_ AND3x1_ASAP7_75t_L
removed _110423_ NAND2x1_ASAP7_75t_L
removed _110424_ AND3x1_ASAP7_75t_L
removed _110425_ NAND2x1_ASAP7_75t_L
removed _110426_ AND3x1_ASAP7_75t_L
removed _110427_ OAI21x1_ASAP7_75t_L
removed _110428_ AND3x1_ASAP7_75t_L
removed _110431_ XOR2x2_ASAP7_75t_L
removed _110432_ AND3x1_ASAP7_75t_L
removed _110433_ OR2x2_ASAP7_75t_L
removed _110434_ NAND2x1_ASAP7_75t_L
removed _110435_ AND3x1_ASAP7_75t_L
removed _110436_ NAND2x1_ASAP7_75t_L
removed _110437_ AND3x1_ASAP7_75t_L
removed _110438_ OAI21x1_ASAP7_75t_L
removed _110439_ AND3x1_ASAP7_75t_L
removed _110440_ XOR2x2_ASAP7_75t_L
removed _110441_ AND3x1_ASAP7_75t_L
removed _110446_ OR3x1_ASAP7_75t_L
removed _110447_ OR3x1_ASAP7_75t_L
removed _110448_ OR3x1_ASAP7_75t_L
removed _110449_ OR2x2_ASAP7_75t_L
removed _110450_ OR3x1_ASAP7_75t_L
removed _110451_ OR3x1_ASAP7_75t_L
removed _110452_ OR2x2_ASAP7_75t_L
removed _110453_ OR3x1_ASAP7_75t_L
removed _110454_ OR2x2_ASAP7_75t_L
removed _110455_ NAND2x1_ASAP7_75t_L
removed _110456_ AND3x1_ASAP7_75t_L
removed _110457_ OR3x1_ASAP7_75t_L
removed _110458_ NAND2x1_ASAP7_75t_L
removed _110459_ AND3x1_ASAP7_75t_L
removed _110460_ NAND2x1_ASAP7_75t_L
removed _110461_ AND3x1_ASAP7_75t_L
removed _110462_ NAND2x1_ASAP7_75t_L
removed _110463_ AND3x1_ASAP7_75t_L
removed _110464_ OR2x2_ASAP7_75t_L
removed _110465_ NAND2x1_ASAP7_75t_L
removed _110466_ AND3x1_ASAP7_75t_L
removed _110467_ NAND2x1_ASAP7_75t_L
removed _110468_ AND3x1_ASAP7_75t_L
removed _110469_ OR3x1_ASAP7_75t_L
removed _110470_ NAND2x1_ASAP7_75t_L
removed _110471_ AND3x1_ASAP7_75t_L
removed _110472_ NAND2x1_ASAP7_75t_L
removed _110473_ AND3x1_ASAP7_75t_L
removed _110474_ NAND2x1_ASAP7_75t_L
removed _110475_ AND3x1_ASAP7_75t_L
removed _110476_ OAI21x1_ASAP7_75t_L
removed _110477_ AND3x1_ASAP7_75t_L
removed _110478_ XOR2x2_ASAP7_75t_L
removed _110479_ AND2x2_ASAP7_75t_L
removed _110480_ OR2x2_ASAP7_75t_L
removed _110481_ NAND2x1_ASAP7_75t_L
removed _110482_ AND3x1_ASAP7_75t_L
removed _110483_ NAND2x1_ASAP7_75t_L
removed _110484_ AND3x1_ASAP7_75t_L
removed _110485_ OAI21x1_ASAP7_75t_L
removed _110486_ AND3x1_ASAP7_75t_L
removed _110487_ XOR2x2_ASAP7_75t_L
removed _110488_ AND2x2_ASAP7_75t_L
removed _129712_ XOR2x2_ASAP7_75t_L
removed _129713_ AND2x2_ASAP7_75t_L
removed _129714_ XOR2x2_ASAP7_75t_L
removed _129715_ AND2x2_ASAP7_75t_L
