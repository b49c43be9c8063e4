# written by `make eco-removed-list` (scripts/eco_removed.py) from the patch step's removed_cells.txt
[frozen]
except = [
    "_062898_",
    "_062899_",
    "_062901_",
    "_062902_",
    "_062903_",
    "_062905_",
    "_062906_",
    "_062907_",
    "_062908_",
    "_062910_",
    "_062911_",
    "_062912_",
    "_062913_",
    "_062914_",
    "_062915_",
    "_062916_",
    "_062918_",
    "_062919_",
    "_062921_",
    "_062922_",
    "_062924_",
    "_062929_",
    "_062931_",
    "_062932_",
    "_062936_",
    "_062937_",
    "_062938_",
    "_062939_",
    "_062940_",
    "_062943_",
    "_062945_",
    "_062946_",
    "_062949_",
    "_062950_",
    "_062952_",
    "_062953_",
    "_062956_",
    "_062957_",
    "_062959_",
    "_062960_",
    "_062961_",
    "_062962_",
    "_062965_",
    "_062967_",
    "_062968_",
    "_062971_",
    "_062972_",
    "_062973_",
    "_062974_",
    "_062975_",
    "_062976_",
    "_062977_",
    "_062978_",
    "_062981_",
    "_062982_",
    "_062983_",
    "_062984_",
    "_062986_",
    "_062987_",
    "_062989_",
    "_062990_",
    "_062991_",
    "_062992_",
    "_062993_",
    "_062994_",
    "_062995_",
    "_062996_",
    "_062998_",
    "_062999_",
    "_063000_",
    "_063001_",
    "_063002_",
    "_063003_",
    "_063005_",
    "_063007_",
    "_063009_",
    "_063012_",
    "_063013_",
    "_063014_",
    "_063016_",
    "_063019_",
    "_063020_",
    "_063021_",
    "_063022_",
    "_063024_",
    "_063025_",
    "_063026_",
    "_063028_",
    "_063029_",
    "_063031_",
    "_063032_",
    "_063033_",
    "_063034_",
    "_063035_",
    "_063037_",
    "_063038_",
    "_063039_",
    "_063040_",
    "_063042_",
    "_063043_",
    "_063046_",
    "_063048_",
    "_063049_",
    "_063050_",
    "_063051_",
    "_063052_",
    "_063053_",
    "_063054_",
    "_063055_",
    "_063056_",
    "_063057_",
    "_063058_",
    "_063061_",
    "_063062_",
    "_063063_",
    "_063064_",
    "_063065_",
    "_063067_",
    "_063068_",
    "_063069_",
    "_063070_",
    "_063071_",
    "_063073_",
    "_063074_",
    "_063075_",
    "_063076_",
    "_063077_",
    "_063079_",
    "_063080_",
    "_063081_",
    "_063085_",
    "_063086_",
    "_063087_",
    "_063088_",
    "_063089_",
    "_063090_",
    "_063091_",
    "_063092_",
    "_063093_",
    "_063094_",
    "_063095_",
    "_063097_",
    "_063098_",
    "_063099_",
    "_063100_",
    "_063102_",
    "_063103_",
    "_063104_",
    "_063105_",
    "_063106_",
    "_063109_",
    "_063110_",
    "_063111_",
    "_063112_",
    "_063115_",
    "hold45746",
    "hold45791",
    "hold45797",
    "hold45824",
    "hold45828",
    "hold45840",
    "hold45843",
    "hold45845",
    "hold45902",
    "hold45929",
    "hold45944",
    "hold45971",
    "hold45992",
    "hold46271",
    "hold46468",
    "hold46576",
    "hold46577",
    "hold46708",
    "hold46720",
    "hold46726",
    "hold46744",
    "hold46746",
    "hold46864",
    "hold46875",
    "hold46888",
    "hold46896",
    "hold46923",
    "hold46931",
    "hold46970",
    "hold49793",
    "hold52331",
    "hold52608",
    "hold52618",
    "hold52668",
    "hold52713",
    "hold52769",
    "hold56841",
    "hold56928",
    "hold56959",
    "hold56972",
    "hold56996",
    "hold57020",
    "hold57058",
    "hold57075",
    "rebuffer13156",
    "rebuffer13158",
    "rebuffer13388",
    "rebuffer13411",
    "rebuffer13412",
    "rebuffer13413",
    "rebuffer23323",
    "rebuffer23385",
    "rebuffer23386",
    "rebuffer23565",
    "rebuffer4845",
    "rebuffer4846",
    "rebuffer4848",
    "rebuffer5743",
    "remap23407",
    "remap23408",
    "remap24215",
    "remap24231",
    "remap24232",
    "remap24233",
    "remap24234",
    "remap24235",
    "remap24240",
    "remap24241",
    "remap24242",
    "remap24243",
    "remap24244",
    "remap24245",
    "remap24248",
    "remap24249",
    "remap24250",
    "remap24251",
    "remap24252",
    "remap24253",
    "remap24254",
    "remap24255",
    "remap24256",
    "remap24299",
    "remap24682",
    "remap24938",
    "remap24950",
    "remap24951",
    "remap25078",
    "remap25084",
    "remap25085",
    "remap25091",
    "remap25092",
    "remap25095",
    "remap25096",
    "remap25111",
    "remap25136",
    "remap25151",
    "remap25154",
    "remap25188",
    "remap25197",
    "remap25198",
    "remap25334",
    "remap25335",
    "remap25644",
    "remap25645",
    "remap25646",
    "remap25647",
    "remap25648",
    "remap25649",
    "remap26349",
    "remap27518",
    "remap27519",
    "remap27520",
    "remap27521",
    "remap27522",
    "remap27523",
    "remap27524",
    "remap27525",
    "remap27526",
]
