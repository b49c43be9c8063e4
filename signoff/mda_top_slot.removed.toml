# written by `make slot-removed-list` (scripts/eco_removed.py) from the patch step's removed_cells.txt
[frozen]
except = [
    "_062567_",
    "_062568_",
    "_062569_",
    "_062570_",
    "_062571_",
    "_062572_",
    "_062573_",
    "_062574_",
    "_062583_",
    "_062584_",
    "_062586_",
    "_062589_",
    "_062590_",
    "_062592_",
    "_068500_",
    "_068501_",
    "_068502_",
    "_068503_",
    "_068504_",
    "_068505_",
    "_068507_",
    "_068508_",
    "_068509_",
    "_068510_",
    "_068511_",
    "_068512_",
    "_068513_",
    "_068514_",
    "_068516_",
    "_068518_",
    "_068522_",
    "_068523_",
    "_071300_",
    "_071301_",
    "_071308_",
    "_071314_",
    "_071334_",
    "_071336_",
    "_071337_",
    "_073519_",
    "_078948_",
    "_078949_",
    "_078955_",
    "_078957_",
    "_078958_",
    "_081116_",
    "_081117_",
    "_081118_",
    "_081119_",
    "_081120_",
    "_081121_",
    "_081122_",
    "_081123_",
    "_081124_",
    "_081128_",
    "_081129_",
    "_081130_",
    "_081131_",
    "_081132_",
    "_081133_",
    "_081134_",
    "_081138_",
    "_081140_",
    "_081141_",
    "_081142_",
    "_081144_",
    "_084468_",
    "_084469_",
    "_084470_",
    "chain_064134_",
    "chain_064135_",
    "chain_064136_",
    "chain_064137_",
    "chain_064138_",
    "chain_064139_",
    "chain_064140_",
    "chain_064141_",
    "chain_064154_",
    "chain_064155_",
    "chain_064156_",
    "chain_064157_",
    "chain_064158_",
    "chain_064159_",
    "chain_064163_",
    "chain_064164_",
    "chain_064169_",
    "chain_064170_",
    "chain_064174_",
    "chain_064175_",
    "chain_064176_",
    "chain_064177_",
    "chain_064178_",
    "chain_064179_",
    "chain_064180_",
    "chain_064181_",
    "chain_064182_",
    "chain_064183_",
    "chain_064184_",
    "chain_064185_",
    "chain_064242_",
    "chain_064244_",
    "chain_064246_",
    "chain_064247_",
    "chain_064248_",
    "chain_064249_",
    "chain_064250_",
    "chain_064252_",
    "chain_064253_",
    "chain_064435_",
    "chain_064436_",
    "chain_064438_",
    "chain_064439_",
    "chain_064440_",
    "chain_064441_",
    "chain_064442_",
    "chain_064443_",
    "chain_064703_",
    "chain_064704_",
    "chain_064705_",
    "chain_064706_",
    "chain_064707_",
    "chain_064708_",
    "chain_064709_",
    "chain_064710_",
    "chain_064711_",
    "chain_064712_",
    "chain_064713_",
    "chain_071087_",
    "chain_071088_",
    "chain_071089_",
    "chain_071090_",
    "chain_071091_",
    "chain_071092_",
    "chain_071093_",
    "chain_071094_",
    "chain_071095_",
    "chain_071096_",
    "chain_071097_",
    "chain_071098_",
    "chain_071099_",
    "chain_071100_",
    "chain_071101_",
    "chain_071102_",
    "chain_071103_",
    "chain_071104_",
    "chain_071105_",
    "chain_071106_",
    "chain_071107_",
    "chain_071108_",
    "chain_071109_",
    "chain_071110_",
    "chain_071111_",
    "chain_071112_",
    "chain_071113_",
    "chain_071114_",
    "chain_071115_",
    "chain_071116_",
    "chain_071117_",
    "chain_071118_",
    "chain_071119_",
    "chain_071120_",
    "chain_071121_",
    "chain_071122_",
    "chain_071123_",
    "chain_071124_",
    "chain_071125_",
    "chain_071126_",
    "chain_071127_",
    "chain_071128_",
    "chain_071129_",
    "chain_071130_",
    "chain_071131_",
    "chain_073804_",
    "chain_073805_",
    "chain_073806_",
    "chain_073807_",
    "chain_073808_",
    "chain_077061_",
    "chain_077063_",
    "chain_077064_",
    "chain_077065_",
    "chain_077066_",
    "chain_077067_",
    "chain_077068_",
    "chain_077069_",
    "chain_077070_",
    "chain_077071_",
    "chain_077072_",
    "chain_077073_",
    "chain_077074_",
    "chain_077075_",
    "chain_077076_",
    "chain_077077_",
    "chain_077078_",
    "chain_077079_",
    "chain_077080_",
    "chain_077081_",
    "chain_077082_",
    "chain_077083_",
    "chain_077084_",
    "chain_077085_",
    "chain_077086_",
    "chain_077087_",
    "chain_077088_",
    "chain_077089_",
    "chain_077090_",
    "chain_077091_",
    "chain_077092_",
    "chain_077093_",
    "chain_082494_",
    "chain_082510_",
    "chain_082511_",
    "chain_082512_",
    "chain_082513_",
    "chain_082514_",
    "chain_084678_",
    "chain_084680_",
    "chain_084681_",
    "chain_084682_",
    "chain_084683_",
    "chain_084684_",
    "chain_084685_",
    "chain_084686_",
    "chain_084687_",
    "chain_084688_",
    "chain_084690_",
    "chain_084691_",
    "chain_084692_",
    "chain_084693_",
    "chain_084694_",
    "chain_084695_",
    "chain_084696_",
    "chain_084697_",
    "chain_084698_",
    "chain_084699_",
    "chain_084700_",
    "chain_084701_",
    "chain_084703_",
    "chain_084704_",
    "chain_088027_",
    "chain_088028_",
    "chain_088029_",
    "chain_088030_",
    "chain_088031_",
    "chain_start_buffer_1",
    "chain_start_buffer_12",
    "chain_start_buffer_17",
    "chain_start_buffer_18",
    "chain_start_buffer_19",
    "chain_start_buffer_2",
    "chain_start_buffer_20",
    "chain_start_buffer_24",
    "chain_start_buffer_26",
    "chain_start_buffer_27",
    "chain_start_buffer_29",
    "chain_start_buffer_31",
    "chain_start_buffer_34",
    "chain_start_buffer_36",
    "chain_start_buffer_37",
    "chain_start_buffer_39",
    "chain_start_buffer_40",
    "rebuffer44198",
    "rebuffer44772",
    "remap24425",
    "remap24426",
    "remap24427",
    "remap24428",
    "remap24431",
    "remap24631",
    "remap24632",
    "remap24633",
    "remap24634",
    "remap24636",
    "remap24637",
    "remap24638",
    "remap24639",
    "remap24722",
    "remap24896",
    "remap24897",
    "remap26208",
    "remap26545",
    "remap26546",
    "remap29829",
    "remap29832",
    "remap30155",
    "remap30275",
    "remap30279",
    "remap30891",
    "remap30900",
    "remap30901",
    "remap31240",
    "remap31241",
    "remap31394",
    "remap31395",
    "remap31396",
    "remap31488",
    "remap31491",
    "remap31704",
    "remap31705",
    "remap31706",
    "remap31707",
    "remap31708",
    "remap31709",
    "remap31710",
    "remap31711",
    "remap31712",
    "remap31713",
    "remap31714",
    "remap31728",
    "remap31729",
    "remap31730",
    "remap31731",
    "remap31732",
    "remap31754",
    "remap68191",
    "remap68192",
    "remap68193",
    "remap68194",
]
