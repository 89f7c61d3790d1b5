# Written by eco/frozen_table.py from the ECO stage's report: 279 cells.
[frozen]
except = [
  "gen_band[0].band_unit._49130_",
  "gen_band[0].band_unit._49131_",
  "gen_band[0].band_unit._49132_",
  "gen_band[0].band_unit._49133_",
  "gen_band[0].band_unit._49134_",
  "gen_band[0].band_unit._49135_",
  "gen_band[0].band_unit._49136_",
  "gen_band[0].band_unit._49137_",
  "gen_band[0].band_unit._49138_",
  "gen_band[0].band_unit._49139_",
  "gen_band[0].band_unit._49140_",
  "gen_band[0].band_unit._49141_",
  "gen_band[0].band_unit._49142_",
  "gen_band[0].band_unit._49143_",
  "gen_band[0].band_unit._49144_",
  "gen_band[0].band_unit._49145_",
  "gen_band[0].band_unit._49146_",
  "gen_band[0].band_unit._49147_",
  "gen_band[0].band_unit._49148_",
  "gen_band[0].band_unit._49149_",
  "gen_band[0].band_unit._49150_",
  "gen_band[0].band_unit._49151_",
  "gen_band[0].band_unit._49152_",
  "gen_band[0].band_unit._49153_",
  "gen_band[0].band_unit._49154_",
  "gen_band[0].band_unit._49155_",
  "gen_band[0].band_unit._49156_",
  "gen_band[0].band_unit._49157_",
  "gen_band[0].band_unit._49158_",
  "gen_band[0].band_unit._49159_",
  "gen_band[0].band_unit._49160_",
  "gen_band[0].band_unit._49161_",
  "gen_band[0].band_unit._49162_",
  "gen_band[0].band_unit._49163_",
  "gen_band[0].band_unit._49164_",
  "gen_band[0].band_unit._49165_",
  "gen_band[0].band_unit._49166_",
  "gen_band[0].band_unit._49167_",
  "gen_band[0].band_unit._49168_",
  "gen_band[0].band_unit._49169_",
  "gen_band[0].band_unit._49170_",
  "gen_band[0].band_unit._49171_",
  "gen_band[0].band_unit._49172_",
  "gen_band[0].band_unit._49173_",
  "gen_band[0].band_unit._49174_",
  "gen_band[0].band_unit._49175_",
  "gen_band[0].band_unit._49176_",
  "gen_band[0].band_unit._49177_",
  "gen_band[0].band_unit._49178_",
  "gen_band[0].band_unit._49179_",
  "gen_band[0].band_unit._49180_",
  "gen_band[0].band_unit._49181_",
  "gen_band[0].band_unit._49182_",
  "gen_band[0].band_unit._49183_",
  "gen_band[0].band_unit._49184_",
  "gen_band[0].band_unit._49185_",
  "gen_band[0].band_unit._49186_",
  "gen_band[0].band_unit._49187_",
  "gen_band[0].band_unit._49188_",
  "gen_band[0].band_unit._49189_",
  "gen_band[0].band_unit._49190_",
  "gen_band[0].band_unit._49191_",
  "gen_band[0].band_unit._49192_",
  "gen_band[0].band_unit._49193_",
  "gen_band[0].band_unit._49194_",
  "gen_band[0].band_unit._49195_",
  "gen_band[0].band_unit._49196_",
  "gen_band[0].band_unit._49197_",
  "gen_band[0].band_unit._49198_",
  "gen_band[0].band_unit._49199_",
  "gen_band[0].band_unit._49200_",
  "gen_band[0].band_unit._49201_",
  "gen_band[0].band_unit._49202_",
  "gen_band[0].band_unit._49203_",
  "gen_band[0].band_unit._49204_",
  "gen_band[0].band_unit._49205_",
  "gen_band[0].band_unit._49206_",
  "gen_band[0].band_unit._49207_",
  "gen_band[0].band_unit._49208_",
  "gen_band[0].band_unit._49209_",
  "gen_band[0].band_unit._49210_",
  "gen_band[0].band_unit._49211_",
  "gen_band[0].band_unit._49212_",
  "gen_band[0].band_unit._49213_",
  "gen_band[0].band_unit._49214_",
  "gen_band[0].band_unit._49215_",
  "gen_band[0].band_unit._49216_",
  "gen_band[0].band_unit._49217_",
  "gen_band[0].band_unit._49218_",
  "gen_band[0].band_unit._49219_",
  "gen_band[0].band_unit._49220_",
  "gen_band[0].band_unit._49221_",
  "gen_band[0].band_unit._49222_",
  "gen_band[1].band_unit._49394_",
  "gen_band[1].band_unit._49395_",
  "gen_band[1].band_unit._49396_",
  "gen_band[1].band_unit._49397_",
  "gen_band[1].band_unit._49398_",
  "gen_band[1].band_unit._49399_",
  "gen_band[1].band_unit._49400_",
  "gen_band[1].band_unit._49401_",
  "gen_band[1].band_unit._49402_",
  "gen_band[1].band_unit._49403_",
  "gen_band[1].band_unit._49404_",
  "gen_band[1].band_unit._49405_",
  "gen_band[1].band_unit._49406_",
  "gen_band[1].band_unit._49407_",
  "gen_band[1].band_unit._49408_",
  "gen_band[1].band_unit._49409_",
  "gen_band[1].band_unit._49410_",
  "gen_band[1].band_unit._49411_",
  "gen_band[1].band_unit._49412_",
  "gen_band[1].band_unit._49413_",
  "gen_band[1].band_unit._49414_",
  "gen_band[1].band_unit._49415_",
  "gen_band[1].band_unit._49416_",
  "gen_band[1].band_unit._49417_",
  "gen_band[1].band_unit._49418_",
  "gen_band[1].band_unit._49419_",
  "gen_band[1].band_unit._49420_",
  "gen_band[1].band_unit._49421_",
  "gen_band[1].band_unit._49422_",
  "gen_band[1].band_unit._49423_",
  "gen_band[1].band_unit._49424_",
  "gen_band[1].band_unit._49425_",
  "gen_band[1].band_unit._49426_",
  "gen_band[1].band_unit._49427_",
  "gen_band[1].band_unit._49428_",
  "gen_band[1].band_unit._49429_",
  "gen_band[1].band_unit._49430_",
  "gen_band[1].band_unit._49431_",
  "gen_band[1].band_unit._49432_",
  "gen_band[1].band_unit._49433_",
  "gen_band[1].band_unit._49434_",
  "gen_band[1].band_unit._49435_",
  "gen_band[1].band_unit._49436_",
  "gen_band[1].band_unit._49437_",
  "gen_band[1].band_unit._49438_",
  "gen_band[1].band_unit._49439_",
  "gen_band[1].band_unit._49440_",
  "gen_band[1].band_unit._49441_",
  "gen_band[1].band_unit._49442_",
  "gen_band[1].band_unit._49443_",
  "gen_band[1].band_unit._49444_",
  "gen_band[1].band_unit._49445_",
  "gen_band[1].band_unit._49446_",
  "gen_band[1].band_unit._49447_",
  "gen_band[1].band_unit._49448_",
  "gen_band[1].band_unit._49449_",
  "gen_band[1].band_unit._49450_",
  "gen_band[1].band_unit._49451_",
  "gen_band[1].band_unit._49452_",
  "gen_band[1].band_unit._49453_",
  "gen_band[1].band_unit._49454_",
  "gen_band[1].band_unit._49455_",
  "gen_band[1].band_unit._49456_",
  "gen_band[1].band_unit._49457_",
  "gen_band[1].band_unit._49458_",
  "gen_band[1].band_unit._49459_",
  "gen_band[1].band_unit._49460_",
  "gen_band[1].band_unit._49461_",
  "gen_band[1].band_unit._49462_",
  "gen_band[1].band_unit._49463_",
  "gen_band[1].band_unit._49464_",
  "gen_band[1].band_unit._49465_",
  "gen_band[1].band_unit._49466_",
  "gen_band[1].band_unit._49467_",
  "gen_band[1].band_unit._49468_",
  "gen_band[1].band_unit._49469_",
  "gen_band[1].band_unit._49470_",
  "gen_band[1].band_unit._49471_",
  "gen_band[1].band_unit._49472_",
  "gen_band[1].band_unit._49473_",
  "gen_band[1].band_unit._49474_",
  "gen_band[1].band_unit._49475_",
  "gen_band[1].band_unit._49476_",
  "gen_band[1].band_unit._49477_",
  "gen_band[1].band_unit._49478_",
  "gen_band[1].band_unit._49479_",
  "gen_band[1].band_unit._49480_",
  "gen_band[1].band_unit._49481_",
  "gen_band[1].band_unit._49482_",
  "gen_band[1].band_unit._49483_",
  "gen_band[1].band_unit._49484_",
  "gen_band[1].band_unit._49485_",
  "gen_band[1].band_unit._49486_",
  "gen_band[2].band_unit._49083_",
  "gen_band[2].band_unit._49084_",
  "gen_band[2].band_unit._49085_",
  "gen_band[2].band_unit._49086_",
  "gen_band[2].band_unit._49087_",
  "gen_band[2].band_unit._49088_",
  "gen_band[2].band_unit._49089_",
  "gen_band[2].band_unit._49090_",
  "gen_band[2].band_unit._49091_",
  "gen_band[2].band_unit._49092_",
  "gen_band[2].band_unit._49093_",
  "gen_band[2].band_unit._49094_",
  "gen_band[2].band_unit._49095_",
  "gen_band[2].band_unit._49096_",
  "gen_band[2].band_unit._49097_",
  "gen_band[2].band_unit._49098_",
  "gen_band[2].band_unit._49099_",
  "gen_band[2].band_unit._49100_",
  "gen_band[2].band_unit._49101_",
  "gen_band[2].band_unit._49102_",
  "gen_band[2].band_unit._49103_",
  "gen_band[2].band_unit._49104_",
  "gen_band[2].band_unit._49105_",
  "gen_band[2].band_unit._49106_",
  "gen_band[2].band_unit._49107_",
  "gen_band[2].band_unit._49108_",
  "gen_band[2].band_unit._49109_",
  "gen_band[2].band_unit._49110_",
  "gen_band[2].band_unit._49111_",
  "gen_band[2].band_unit._49112_",
  "gen_band[2].band_unit._49113_",
  "gen_band[2].band_unit._49114_",
  "gen_band[2].band_unit._49115_",
  "gen_band[2].band_unit._49116_",
  "gen_band[2].band_unit._49117_",
  "gen_band[2].band_unit._49118_",
  "gen_band[2].band_unit._49119_",
  "gen_band[2].band_unit._49120_",
  "gen_band[2].band_unit._49121_",
  "gen_band[2].band_unit._49122_",
  "gen_band[2].band_unit._49123_",
  "gen_band[2].band_unit._49124_",
  "gen_band[2].band_unit._49125_",
  "gen_band[2].band_unit._49126_",
  "gen_band[2].band_unit._49127_",
  "gen_band[2].band_unit._49128_",
  "gen_band[2].band_unit._49129_",
  "gen_band[2].band_unit._49130_",
  "gen_band[2].band_unit._49131_",
  "gen_band[2].band_unit._49132_",
  "gen_band[2].band_unit._49133_",
  "gen_band[2].band_unit._49134_",
  "gen_band[2].band_unit._49135_",
  "gen_band[2].band_unit._49136_",
  "gen_band[2].band_unit._49137_",
  "gen_band[2].band_unit._49138_",
  "gen_band[2].band_unit._49139_",
  "gen_band[2].band_unit._49140_",
  "gen_band[2].band_unit._49141_",
  "gen_band[2].band_unit._49142_",
  "gen_band[2].band_unit._49143_",
  "gen_band[2].band_unit._49144_",
  "gen_band[2].band_unit._49145_",
  "gen_band[2].band_unit._49146_",
  "gen_band[2].band_unit._49147_",
  "gen_band[2].band_unit._49148_",
  "gen_band[2].band_unit._49149_",
  "gen_band[2].band_unit._49150_",
  "gen_band[2].band_unit._49151_",
  "gen_band[2].band_unit._49152_",
  "gen_band[2].band_unit._49153_",
  "gen_band[2].band_unit._49154_",
  "gen_band[2].band_unit._49155_",
  "gen_band[2].band_unit._49156_",
  "gen_band[2].band_unit._49157_",
  "gen_band[2].band_unit._49158_",
  "gen_band[2].band_unit._49159_",
  "gen_band[2].band_unit._49160_",
  "gen_band[2].band_unit._49161_",
  "gen_band[2].band_unit._49162_",
  "gen_band[2].band_unit._49163_",
  "gen_band[2].band_unit._49164_",
  "gen_band[2].band_unit._49165_",
  "gen_band[2].band_unit._49166_",
  "gen_band[2].band_unit._49167_",
  "gen_band[2].band_unit._49168_",
  "gen_band[2].band_unit._49169_",
  "gen_band[2].band_unit._49170_",
  "gen_band[2].band_unit._49171_",
  "gen_band[2].band_unit._49172_",
  "gen_band[2].band_unit._49173_",
  "gen_band[2].band_unit._49174_",
  "gen_band[2].band_unit._49175_",
]
reason = "these cells were the count registers' old next-state logic, which ECO 1 replaces, and the stage removed each one only once it fed nothing"
