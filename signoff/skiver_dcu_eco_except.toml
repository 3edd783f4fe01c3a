# Written by make eco-except from build/eco/flow/7_1_changes.txt
[frozen]
except = [
  "eco1_*",
  'u_l0_bank_0_collar.mem_wdata[10]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[11]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[12]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[13]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[14]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[15]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[16]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[17]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[18]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[19]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[20]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[21]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[22]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[23]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[24]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[28]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[8]$_DFF_P_',
  'u_l0_bank_0_collar.mem_wdata[9]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[0]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[10]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[11]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[12]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[13]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[14]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[15]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[16]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[17]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[18]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[19]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[1]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[20]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[21]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[22]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[23]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[24]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[25]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[26]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[27]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[28]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[29]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[2]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[30]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[31]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[32]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[3]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[4]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[5]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[6]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[7]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[8]$_DFF_P_',
  'u_l0_bank_1_collar.mem_wdata[9]$_DFF_P_',
  '_110394_',
  '_110395_',
  '_110397_',
  '_110398_',
  '_110399_',
  '_110400_',
  '_110401_',
  '_110402_',
  '_110403_',
  '_110404_',
  '_110405_',
  '_110406_',
  '_110407_',
  '_110408_',
  '_110409_',
  '_110410_',
  '_110411_',
  '_110412_',
  '_110413_',
  '_110414_',
  '_110415_',
  '_110416_',
  '_110417_',
  '_110418_',
  '_110419_',
  '_110420_',
  '_110421_',
  '_110422_',
  '_110423_',
  '_110424_',
  '_110425_',
  '_110426_',
  '_110427_',
  '_110428_',
  '_110431_',
  '_110432_',
  '_110433_',
  '_110434_',
  '_110435_',
  '_110436_',
  '_110437_',
  '_110438_',
  '_110439_',
  '_110440_',
  '_110441_',
  '_110446_',
  '_110447_',
  '_110448_',
  '_110449_',
  '_110450_',
  '_110451_',
  '_110452_',
  '_110453_',
  '_110454_',
  '_110455_',
  '_110456_',
  '_110457_',
  '_110458_',
  '_110459_',
  '_110460_',
  '_110461_',
  '_110462_',
  '_110463_',
  '_110464_',
  '_110465_',
  '_110466_',
  '_110467_',
  '_110468_',
  '_110469_',
  '_110470_',
  '_110471_',
  '_110472_',
  '_110473_',
  '_110474_',
  '_110475_',
  '_110476_',
  '_110477_',
  '_110478_',
  '_110479_',
  '_110480_',
  '_110481_',
  '_110482_',
  '_110483_',
  '_110484_',
  '_110485_',
  '_110486_',
  '_110487_',
  '_110488_',
  '_129712_',
  '_129713_',
  '_129714_',
  '_129715_',
]
