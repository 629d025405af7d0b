include = "signoff/harissa_bde.limits.toml"
name = "harissa_bde-ray_flags"
design = "build/eco/ray_flags/design.json"
related_clocks = [["axi_clk", "core_clk"]]

# The RAY_FLAGS change of release 1.1, made as an ECO on the routed database
# of release 1.0: the patched copy of the RTL and bench that make eco-copy
# writes, its netlist, and the layout of the ECO stages.
[files]
synth = "build/eco/ray_flags/synth/harissa_bde.v"
def = "build/flow/results/asap7/harissa_bde/ray_flags/6_final.def"
gds = "build/flow/results/asap7/harissa_bde/ray_flags/6_final.gds"

# FROZEN
# Against the routed and filled database of release 1.0. The start cells that
# drove only the replaced logic are removed, and the new flops join clock tree
# leaves; both are listed by the ECO stage's report (eco_insert.txt), from
# which make eco-except writes the list below and make signoff checks it.
[frozen]
start = "build/flow/results/asap7/harissa_bde/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the RAY_FLAGS counters and the registered flags in bde_out are new registers, each clocked from an existing leaf of the tree; the removed start cells formed the AXI slave's read path and its buffers, which the patched netlist's cones replace"
# EXCEPT BEGIN (written by scripts/eco_except.py from build/flow/reports/asap7/harissa_bde/ray_flags/eco_insert.txt; do not edit)
except = [
  # New clock sinks: the registers that the patched RTL adds, each on an existing leaf.
  "u_axil.ray_failed_count*",
  "u_axil.ray_saturated_count*",
  "u_out.ray_failed*",
  "u_out.ray_saturated*",
  # The 1084 start cells that drove only logic that the patched netlist replaces.
  "_093052_", "_093100_", "_093108_", "_093592_", "_105593_", "_105594_",
  "_105595_", "_105596_", "_118643_", "_118644_", "_118891_", "_119174_",
  "_119175_", "_119176_", "_119177_", "_119178_", "_119179_", "_119180_",
  "_119817_", "_119818_", "_128035_", "_128036_", "_128037_", "_128038_",
  "_128039_", "_128040_", "_128041_", "_128042_", "_128043_", "_128044_",
  "_128049_", "_128050_", "_128051_", "_128052_", "_128053_", "_128054_",
  "_128055_", "_128056_", "_128057_", "_128058_", "_128059_", "_128060_",
  "_128061_", "_128062_", "_128063_", "_128064_", "_128065_", "_128066_",
  "_128067_", "_128068_", "_128069_", "_128070_", "_128071_", "_128072_",
  "_128073_", "_128074_", "_128075_", "_128076_", "_128077_", "_128078_",
  "_128079_", "_128080_", "_128081_", "_128082_", "_128083_", "_128084_",
  "_128085_", "_128087_", "_128089_", "_128090_", "_128091_", "_128092_",
  "_128093_", "_128094_", "_128095_", "_128096_", "_128097_", "_128098_",
  "_128099_", "_128100_", "_128101_", "_128102_", "_128103_", "_128104_",
  "_128105_", "_128106_", "_128107_", "_128108_", "_128109_", "_128110_",
  "_128111_", "_128112_", "_128113_", "_128114_", "_128115_", "_128116_",
  "_128117_", "_128118_", "_128119_", "_128120_", "_128121_", "_128122_",
  "_128123_", "_128124_", "_128125_", "_128126_", "_128127_", "_128128_",
  "_128129_", "_128130_", "_128131_", "_128132_", "_128133_", "_128134_",
  "_128135_", "_128136_", "_128137_", "_128138_", "_128139_", "_128140_",
  "_128141_", "_128142_", "_128143_", "_128144_", "_128145_", "_128146_",
  "_128147_", "_128148_", "_128149_", "_128150_", "_128151_", "_128152_",
  "_128153_", "_128154_", "_128155_", "_128158_", "_128159_", "_128160_",
  "_128161_", "_128162_", "_128163_", "_128164_", "_128165_", "_128166_",
  "_128179_", "_128180_", "_128723_", "_128724_", "_128729_", "_128730_",
  "_128735_", "_128736_", "_128739_", "_128742_", "_128743_", "_128748_",
  "_128749_", "_128755_", "_128761_", "_128768_", "_128774_", "_128777_",
  "_128783_", "_128788_", "_128789_", "_128794_", "_136368_", "_136375_",
  "_136376_", "_136377_", "_136378_", "_136379_", "_136380_", "_136381_",
  "_136382_", "_136383_", "_136384_", "_136385_", "_136386_", "_136387_",
  "_136388_", "_136389_", "_136390_", "_136391_", "_136392_", "_136393_",
  "_136394_", "_136395_", "_136396_", "_136397_", "_136398_", "_136399_",
  "_136400_", "_136401_", "_136402_", "_136403_", "_136404_", "_136405_",
  "_136406_", "_136407_", "_136408_", "_136409_", "_136410_", "_136411_",
  "_136412_", "_136413_", "_136414_", "_136415_", "_136416_", "_136417_",
  "_136418_", "_136419_", "_136420_", "_136421_", "_136422_", "_136423_",
  "_136424_", "_136425_", "_136426_", "_136427_", "_136428_", "_136429_",
  "_136430_", "_136431_", "_136432_", "_136433_", "_136434_", "_136435_",
  "_136436_", "_136437_", "_136438_", "_136439_", "_136440_", "_136441_",
  "_136442_", "_136443_", "_136444_", "_136445_", "_136446_", "_136447_",
  "_136448_", "_136449_", "_136450_", "_136451_", "_136452_", "_136453_",
  "_136454_", "_136455_", "_136456_", "_136457_", "_136458_", "_136459_",
  "_136460_", "_136461_", "_136462_", "_136463_", "_136464_", "_136465_",
  "_136466_", "_136467_", "_136468_", "_136469_", "_136470_", "_136471_",
  "_136472_", "_136473_", "_136474_", "_136475_", "_136476_", "_136477_",
  "_136478_", "_136479_", "_136480_", "_136481_", "_136482_", "_136483_",
  "_136484_", "_136485_", "_136486_", "_136487_", "_136488_", "_136489_",
  "_136490_", "_136491_", "_136494_", "_136495_", "_136496_", "_136497_",
  "_136498_", "_136499_", "_136500_", "_136501_", "_136502_", "_136503_",
  "_136504_", "_136505_", "_136506_", "_136507_", "_136508_", "_136509_",
  "_136510_", "_136511_", "_136512_", "_136513_", "_136514_", "_136515_",
  "_136516_", "_136517_", "_136518_", "_136519_", "_136520_", "_136521_",
  "_136522_", "_136523_", "_136524_", "_136525_", "_136526_", "_136527_",
  "_136528_", "_136529_", "_136530_", "_136531_", "_136532_", "_136533_",
  "_136534_", "_136535_", "_136536_", "_136537_", "_136538_", "_136539_",
  "_136540_", "_136541_", "_136542_", "_136543_", "_136544_", "_136545_",
  "_136546_", "_136547_", "_136548_", "_136549_", "_136550_", "_136551_",
  "_136552_", "_136553_", "_136554_", "_136555_", "_136556_", "_136557_",
  "_136558_", "_136559_", "_136560_", "_136561_", "_136562_", "_136563_",
  "_136564_", "_136565_", "_136566_", "_136567_", "_136568_", "_136569_",
  "_136570_", "_136571_", "_136572_", "_136573_", "_136574_", "_136575_",
  "_136576_", "_136577_", "_136578_", "_136579_", "_136580_", "_136581_",
  "_136582_", "_136583_", "_136584_", "_136585_", "_136586_", "_136587_",
  "_136588_", "_136589_", "_136590_", "_136591_", "_136592_", "_136593_",
  "_136594_", "_136595_", "_136596_", "_136597_", "_136598_", "_136599_",
  "_136600_", "_136601_", "_136602_", "_136603_", "_136604_", "_136605_",
  "_136606_", "_136607_", "_136608_", "_136609_", "_136610_", "_136611_",
  "_136612_", "_136613_", "_136614_", "_136615_", "_136616_", "_136617_",
  "_136618_", "_136619_", "_136620_", "_136621_", "_136622_", "_136623_",
  "_136624_", "_136625_", "_136626_", "_136627_", "_136628_", "_136629_",
  "_136630_", "_136631_", "_136632_", "_136633_", "_136634_", "_136635_",
  "_136636_", "_136637_", "_136638_", "_136639_", "_136640_", "_136641_",
  "_136642_", "_136643_", "_136644_", "_136645_", "_136646_", "_136647_",
  "_136648_", "_136649_", "_136650_", "_136651_", "_136652_", "_136653_",
  "_136654_", "_136655_", "_136656_", "_136657_", "_136658_", "_136659_",
  "_136660_", "_136661_", "_136662_", "_136663_", "_136664_", "_136665_",
  "_136666_", "_136667_", "_136668_", "_136669_", "_136670_", "_136671_",
  "_136672_", "_136673_", "_136674_", "_136675_", "_136676_", "_136677_",
  "_136678_", "_136679_", "_136680_", "_136681_", "_136682_", "_136683_",
  "_136684_", "_136685_", "_136686_", "_136687_", "_136688_", "_136689_",
  "_136690_", "_136691_", "_136692_", "_136693_", "_136694_", "_136695_",
  "_136696_", "_136697_", "_136698_", "_136699_", "_136700_", "_136701_",
  "_136702_", "_136703_", "_136704_", "_136705_", "_136706_", "_136707_",
  "_136708_", "_136709_", "_136710_", "_136711_", "_136712_", "_136713_",
  "_136714_", "_136715_", "_136716_", "_136717_", "_136718_", "_136719_",
  "_136720_", "_136721_", "_136722_", "_136723_", "_136724_", "_136725_",
  "_136726_", "_136727_", "_136728_", "_136729_", "_136730_", "_136731_",
  "_136732_", "_136733_", "_136734_", "_136735_", "_136736_", "_136737_",
  "_136738_", "_136739_", "_136740_", "_136741_", "_136742_", "_136743_",
  "_136744_", "_136745_", "_136746_", "_136747_", "_136748_", "_136749_",
  "_136750_", "_136751_", "_136752_", "_136753_", "_136754_", "_136755_",
  "_136756_", "_136757_", "_136758_", "_136759_", "_136760_", "_136761_",
  "_136762_", "_136763_", "_136764_", "_136765_", "_136766_", "_136767_",
  "_136768_", "_136769_", "_136774_", "_136775_", "_136778_", "_136781_",
  "_136784_", "_136787_", "_136792_", "_136793_", "_136794_", "_136795_",
  "_136797_", "_136798_", "_136799_", "_136800_", "_136801_", "_136803_",
  "_136804_", "_136805_", "_136808_", "_136810_", "_136811_", "_136812_",
  "_136813_", "_136814_", "_136815_", "_136816_", "_136817_", "_136818_",
  "_136819_", "_136820_", "_136821_", "_136827_", "_136833_", "_136836_",
  "_136839_", "_136840_", "_136841_", "_136842_", "_136844_", "_136846_",
  "_136849_", "_136850_", "_136851_", "_136852_", "_136853_", "_136854_",
  "_136855_", "_136856_", "_136857_", "_136858_", "_136864_", "_136869_",
  "_136870_", "_136876_", "_136883_", "_136884_", "_136885_", "_136886_",
  "_136887_", "_136889_", "_136890_", "_136891_", "_136894_", "_136895_",
  "_136896_", "_136898_", "_136899_", "_136901_", "_136902_", "_136903_",
  "_136905_", "_136907_", "_136910_", "_136911_", "_136912_", "_136914_",
  "_136915_", "_136916_", "_136919_", "_136920_", "_136921_", "_136922_",
  "_136923_", "_136924_", "_136925_", "_136926_", "_136927_", "_136928_",
  "_136929_", "_136930_", "_136931_", "_136932_", "_136933_", "_136934_",
  "_136935_", "_136936_", "_136937_", "_136938_", "_136939_", "_136940_",
  "_136941_", "_136942_", "_136943_", "_136944_", "_136946_", "_136948_",
  "_136950_", "_136952_", "_136953_", "_136955_", "_136957_", "_136958_",
  "_136959_", "_136960_", "_136963_", "_136964_", "_136965_", "_136967_",
  "_136968_", "_136970_", "_136971_", "_136972_", "_136973_", "_136975_",
  "_136976_", "_136977_", "_136979_", "_136980_", "_136981_", "_136982_",
  "_136983_", "_136984_", "_136985_", "_136986_", "_136987_", "_136988_",
  "_136989_", "_136990_", "_136991_", "_136992_", "_136993_", "_136994_",
  "_136995_", "_136996_", "_136997_", "_136998_", "_136999_", "_137000_",
  "_137001_", "_137002_", "_137003_", "_137005_", "_137006_", "_137007_",
  "_137008_", "_137009_", "_137012_", "_137014_", "_137015_", "_137016_",
  "_137018_", "_137019_", "_137020_", "_137021_", "_137022_", "_137023_",
  "_137024_", "_137025_", "_137026_", "_137027_", "_137028_", "_137029_",
  "_137030_", "_137031_", "_137032_", "_137033_", "_137034_", "_137035_",
  "_137036_", "_137037_", "_137038_", "_137039_", "_137041_", "_137042_",
  "_137044_", "_137045_", "_137046_", "_137047_", "_137048_", "_137051_",
  "_137053_", "_137055_", "_137057_", "_137059_", "_137060_", "_137062_",
  "_137064_", "_137066_", "_137069_", "_137071_", "_137074_", "_137075_",
  "_137076_", "_137077_", "_137078_", "_137079_", "_137080_", "_137081_",
  "_137082_", "_137083_", "_137084_", "_137085_", "_137086_", "_137087_",
  "_137088_", "_137089_", "_137090_", "_137091_", "_137092_", "_137093_",
  "_137094_", "_137095_", "_137096_", "_137097_", "_137098_", "_137100_",
  "_137102_", "_137104_", "_137106_", "_137107_", "_137108_", "_137109_",
  "_137111_", "_137112_", "_137113_", "_137114_", "_137115_", "_137118_",
  "_137119_", "_137120_", "_137121_", "_137122_", "_137124_", "_137125_",
  "_137126_", "_137127_", "_137128_", "_137129_", "_137130_", "_137131_",
  "_137132_", "_137133_", "_137135_", "_137136_", "_137137_", "_137138_",
  "_137139_", "_137140_", "_137141_", "_137142_", "_137143_", "_137144_",
  "_137145_", "_137152_", "_137153_", "_137155_", "_137156_", "_137158_",
  "_137159_", "_137160_", "_137161_", "_137162_", "_137165_", "_137167_",
  "_137169_", "_137170_", "_137173_", "_137174_", "_137175_", "_137177_",
  "_137179_", "_137180_", "_137182_", "_137185_", "_137187_", "_137191_",
  "_137192_", "_137193_", "_137216_", "_137217_", "_137218_", "_137219_",
  "_137220_", "_137583_", "_137584_", "_137585_", "_137586_", "_137587_",
  "_137588_", "_137589_", "_137590_", "_137591_", "_137592_", "_137593_",
  "_137594_", "_137595_", "_137596_", "_137597_", "_137598_", "_137599_",
  "_137600_", "_137601_", "_137602_", "_137603_", "_137604_", "_137605_",
  "_137606_", "_137607_", "_137608_", "_137609_", "_137610_", "_137611_",
  "_137612_", "_137613_", "_137614_", "_137615_", "_137616_", "_137617_",
  "_137618_", "_137619_", "_137620_", "_137621_", "_137622_", "_137623_",
  "_137624_", "_137625_", "_137626_", "_137627_", "_137628_", "_137629_",
  "_137630_", "_137631_", "_137632_", "_137633_", "_137634_", "_137635_",
  "_137636_", "_137637_", "_137638_", "_137639_", "_137640_", "_137641_",
  "_137642_", "_137643_", "_137644_", "_137645_", "_137646_", "_137647_",
  "_137648_", "_137649_", "_137650_", "_137651_", "_137652_", "_137653_",
  "_137654_", "_137655_", "_137656_", "_137657_", "_137658_", "_137659_",
  "_137660_", "_137661_", "_137662_", "_137663_", "_137664_", "_137665_",
  "_137666_", "_137667_", "_137668_", "_137669_", "_137670_", "_137671_",
  "_137672_", "_137673_", "_137674_", "_137675_", "_137676_", "_137677_",
  "_137678_", "_137679_", "_137680_", "_137681_", "_137682_", "_137760_",
  "_137761_", "_137897_", "_137898_", "_137899_", "_137900_", "_137901_",
  "_137902_", "_137903_", "_137904_", "_137945_", "_137946_", "_137947_",
  "_137948_", "_137949_", "_137950_", "_137967_", "_137981_", "_137982_",
  "_137989_", "_137990_", "_137991_", "_137992_", "_137993_", "_137994_",
  "_137995_", "_137996_", "_137997_", "_137998_", "_137999_", "_138000_",
  "_138001_", "_138002_", "_138003_", "_138004_", "_138005_", "_138006_",
  "_138007_", "_138008_", "_138009_", "_138010_", "_138011_", "_138012_",
  "_138013_", "_138014_", "_138015_", "_138016_", "_138017_", "_138018_",
  "_138019_", "_138020_", "_138021_", "_138022_", "_138023_", "_138024_",
  "_138025_", "_138026_", "_138027_", "_138028_", "_138029_", "_138030_",
  "_138031_", "_138032_", "_138033_", "_138034_", "_138035_", "_138036_",
  "_138037_", "_138038_", "_138039_", "_138040_", "_138041_", "_138042_",
  "_138043_", "_138044_", "_138045_", "_138046_", "_138047_", "_138048_",
  "_138049_", "_138050_", "_138051_", "_138052_", "_138053_", "_138054_",
  "_141787_", "_141788_", "_141900_", "_141901_", "_141902_", "_141903_",
  "_141904_", "_141905_", "_141906_", "_141910_", "_141911_", "_141912_",
  "_141913_", "_141914_", "_141915_", "_141916_", "_141917_", "_141918_",
  "_141919_", "load_slew9937", "load_slew9938", "load_slew9940", "rebuffer257", "rebuffer319",
  "rebuffer322", "rebuffer324", "rebuffer327", "rebuffer330", "rebuffer4504", "rebuffer4704",
  "rebuffer4776", "rebuffer5000", "rebuffer5186", "rebuffer5689", "rebuffer5690", "rebuffer5691",
  "rebuffer5742", "rebuffer5752", "rebuffer5774", "rebuffer5777", "rebuffer5778", "rebuffer5779",
  "rebuffer8150", "rebuffer8173", "rebuffer8195", "rebuffer9552",
]
# EXCEPT END

# Goals of the ECO on the frozen check's figures: no start cell moved, and
# cells added within twice the plan's estimate (plan, ECO: RAY_FLAGS), which is
# 1,450: the 1,338 cells of the cones that make eco-cones counts before any
# layout, and about 110 for repair and hold buffers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2900

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]

[[timing.analog_port]]
name = ["phy_refclk", "phy_rxp", "phy_rxn"]
reason = "the PHY's reference clock and serial pair reach its own pins unbuffered, each by a straight wire from a port on the south edge directly below the pin"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# The M9 bump sites, 40 um apart on each rail (on every other strap), as the
# pin stage of the flow lists them in its bump_sites.toml report.
[power]
sources.VDD = [["M9", 54.000, 20.0], ["M9", 54.000, 60.0], ["M9", 54.000, 100.0], ["M9", 54.000, 140.0], ["M9", 54.000, 180.0], ["M9", 54.000, 220.0], ["M9", 94.000, 20.0], ["M9", 94.000, 60.0], ["M9", 94.000, 100.0], ["M9", 94.000, 140.0], ["M9", 94.000, 180.0], ["M9", 94.000, 220.0], ["M9", 134.000, 20.0], ["M9", 134.000, 60.0], ["M9", 134.000, 100.0], ["M9", 134.000, 140.0], ["M9", 134.000, 180.0], ["M9", 134.000, 220.0], ["M9", 174.000, 20.0], ["M9", 174.000, 60.0], ["M9", 174.000, 100.0], ["M9", 174.000, 140.0], ["M9", 174.000, 180.0], ["M9", 174.000, 220.0], ["M9", 214.000, 20.0], ["M9", 214.000, 60.0], ["M9", 214.000, 100.0], ["M9", 214.000, 140.0], ["M9", 214.000, 180.0], ["M9", 214.000, 220.0], ["M9", 254.000, 20.0], ["M9", 254.000, 60.0], ["M9", 254.000, 100.0], ["M9", 254.000, 140.0], ["M9", 254.000, 180.0], ["M9", 254.000, 220.0], ["M9", 294.000, 20.0], ["M9", 294.000, 60.0], ["M9", 294.000, 100.0], ["M9", 294.000, 140.0], ["M9", 294.000, 180.0], ["M9", 294.000, 220.0]]
sources.VSS = [["M9", 44.000, 20.0], ["M9", 44.000, 60.0], ["M9", 44.000, 100.0], ["M9", 44.000, 140.0], ["M9", 44.000, 180.0], ["M9", 44.000, 220.0], ["M9", 84.000, 20.0], ["M9", 84.000, 60.0], ["M9", 84.000, 100.0], ["M9", 84.000, 140.0], ["M9", 84.000, 180.0], ["M9", 84.000, 220.0], ["M9", 124.000, 20.0], ["M9", 124.000, 60.0], ["M9", 124.000, 100.0], ["M9", 124.000, 140.0], ["M9", 124.000, 180.0], ["M9", 124.000, 220.0], ["M9", 164.000, 20.0], ["M9", 164.000, 60.0], ["M9", 164.000, 100.0], ["M9", 164.000, 140.0], ["M9", 164.000, 180.0], ["M9", 164.000, 220.0], ["M9", 204.000, 20.0], ["M9", 204.000, 60.0], ["M9", 204.000, 100.0], ["M9", 204.000, 140.0], ["M9", 204.000, 180.0], ["M9", 204.000, 220.0], ["M9", 244.000, 20.0], ["M9", 244.000, 60.0], ["M9", 244.000, 100.0], ["M9", 244.000, 140.0], ["M9", 244.000, 180.0], ["M9", 244.000, 220.0], ["M9", 284.000, 20.0], ["M9", 284.000, 60.0], ["M9", 284.000, 100.0], ["M9", 284.000, 140.0], ["M9", 284.000, 180.0], ["M9", 284.000, 220.0]]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register and store word is 32 bits wide at a word-aligned byte address: an access selects its word by address bits 17:2 and its bytes by s_axil_wstrb, so the two low address bits carry nothing (interface description, address map)"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "serdes_rx_phy"
lef = "views/serdes_rx_phy.lef"
lib = { slow = "views/serdes_rx_phy_ss.lib", typical = "views/serdes_rx_phy_tt.lib", fast = "views/serdes_rx_phy_ff.lib" }
model = ["views/serdes_rx_phy_model.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously outside the block and released through the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_axil.link_run", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the receiver domain is reset by link_run and the core reset through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy/rx_lock", "u_phy/status*"]
reason = "the PHY's lock and status change with no relation to any clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_count.write_gray", "u_count.rx_release"]
reason = "the FIFO's Gray-coded write pointer and the receiver's ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_count.fifo_entry"]
to = ["u_count.entry"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement"


# FAULTS
# The register's read planted wrong in the RTL patch; make eco-copy writes the
# patched copy again from it.
[[fault]]
patch = "tests/faults/ray_flags_swap.patch"
build = "make eco-copy"
fails = "bench"

# HAND-OFF VIEWS
# The committed abstract and timing models of the changed block against those
# that make eco-views writes from its routed design.
[[rebuilt]]
committed = "views/ray_flags/harissa_bde.lef"
built = "build/eco/ray_flags/views/harissa_bde.lef"

[[rebuilt]]
committed = "views/ray_flags/harissa_bde_ss.lib"
built = "build/eco/ray_flags/views/harissa_bde_ss.lib"

[[rebuilt]]
committed = "views/ray_flags/harissa_bde_tt.lib"
built = "build/eco/ray_flags/views/harissa_bde_tt.lib"

[[rebuilt]]
committed = "views/ray_flags/harissa_bde_ff.lib"
built = "build/eco/ray_flags/views/harissa_bde_ff.lib"
