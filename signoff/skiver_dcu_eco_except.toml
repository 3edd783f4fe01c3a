# Written by make eco-except from build/eco/flow/7_1_changes.txt
[frozen]
except = [
  "eco1_*",
  "u_l0_bank_0_collar.*",
  "u_l0_bank_1_collar.*",
  '_110439_',
  '_110438_',
  '_110484_',
  '_110483_',
  '_110435_',
  '_110434_',
  '_110479_',
  '_110478_',
  '_110428_',
  '_110427_',
  '_110475_',
  '_110474_',
  '_110424_',
  '_110423_',
  '_110471_',
  '_110470_',
  '_110419_',
  '_110418_',
  '_110441_',
  '_110440_',
  '_110466_',
  '_110465_',
  '_110414_',
  '_110413_',
  '_110461_',
  '_110460_',
  '_110410_',
  '_110409_',
  '_110456_',
  '_110455_',
  '_129713_',
  '_129712_',
  '_110486_',
  '_110485_',
  '_110437_',
  '_110436_',
  '_110433_',
  '_110482_',
  '_110481_',
  '_110480_',
  '_110432_',
  '_110431_',
  '_110477_',
  '_110476_',
  '_110426_',
  '_110425_',
  '_110473_',
  '_110472_',
  '_110469_',
  '_110422_',
  '_110421_',
  '_110420_',
  '_110468_',
  '_110467_',
  '_110464_',
  '_110488_',
  '_110487_',
  '_110417_',
  '_110416_',
  '_110415_',
  '_110463_',
  '_110462_',
  '_110412_',
  '_110411_',
  '_110408_',
  '_110459_',
  '_110458_',
  '_110457_',
  '_110407_',
  '_110406_',
  '_110405_',
  '_110404_',
  '_110403_',
  '_110402_',
  '_110401_',
  '_110400_',
  '_110399_',
  '_110398_',
  '_110397_',
  '_110395_',
  '_110394_',
  '_129715_',
  '_129714_',
  '_110454_',
  '_110453_',
  '_110452_',
  '_110451_',
  '_110450_',
  '_110449_',
  '_110448_',
  '_110447_',
  '_110446_',
]
