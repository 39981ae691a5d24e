# Frozen comparison of release 1.1 against the release 1.0 final layout.
# Written by eco/thermal/frozen_table.py from the ECO script's record; the
# sign-off configuration holds the built copy to this one.

[frozen]
start = "build/pmc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.1 is a functional ECO on the 1.0 final layout. Ports, pins, pin order, outline, placement and clock tree stay as they were, except: the swept gates, which the copied cones left without a load and the ECO removed; the new hot-flag and THERM_LIMIT flip-flops, which join the clock tree on the clock nets that the patched synthesis gives them; the new leaf buffers, which carry groups of more than two new clock pins so that no frozen leaf takes the load; and the fillers, which the ECO removes before placing and puts back afterwards, and which the placement comparison leaves out."
except = [
  "u_limiter.hot*",
  "u_registers.therm_release*",
  "u_registers.therm_trip*",
  "thermal_eco_clock_buffer_0",
  "thermal_eco_clock_buffer_1",
  "thermal_eco_clock_buffer_2",
  "thermal_eco_clock_buffer_3",
  "_49699_",
  "_49700_",
  "_49701_",
  "_49702_",
  "_49703_",
  "_49704_",
  "_49705_",
  "_49706_",
  "_49707_",
  "_49708_",
  "_49709_",
  "_49710_",
  "_49711_",
  "_49712_",
  "_49713_",
  "_49714_",
  "_49715_",
  "_49716_",
  "_49717_",
  "_49718_",
  "_49719_",
  "_49720_",
  "_49721_",
  "_49722_",
  "_49723_",
  "_49724_",
  "_49725_",
  "_49727_",
  "_49728_",
  "_49729_",
  "_49730_",
  "_49731_",
  "_49732_",
  "_49733_",
  "_49734_",
  "_49735_",
  "_49736_",
  "_49737_",
  "_49742_",
  "_49743_",
  "_49755_",
  "_49756_",
  "_49757_",
  "_49758_",
  "_49759_",
  "_49760_",
  "_49761_",
  "_49762_",
  "_49763_",
  "_49764_",
  "_49765_",
  "_49766_",
  "_49767_",
  "_49768_",
  "_49769_",
  "_49770_",
  "_49771_",
  "_49772_",
  "_49773_",
  "_49803_",
  "_49804_",
  "_49805_",
  "_49806_",
  "_49807_",
  "_49808_",
  "_49809_",
  "_49810_",
  "_49811_",
  "_49812_",
  "_49813_",
  "_49814_",
  "_49815_",
  "_49816_",
  "_49817_",
  "_49818_",
  "_49819_",
  "_49820_",
  "_49821_",
  "_49822_",
  "_49823_",
  "_49824_",
  "_49825_",
  "_49826_",
  "_49827_",
  "_49828_",
  "_49829_",
  "_49830_",
  "_49831_",
  "_49832_",
  "_49834_",
  "_49835_",
  "_49836_",
  "_49837_",
  "_49838_",
  "_49839_",
  "_49841_",
  "_49842_",
  "_49843_",
  "_49844_",
  "_49845_",
  "_49846_",
  "_49847_",
  "_49848_",
  "_49849_",
  "_49851_",
  "_49856_",
  "_49857_",
  "_49858_",
  "_49859_",
  "_49860_",
  "_49861_",
  "_49863_",
  "_49864_",
  "_49865_",
  "_49866_",
  "_49867_",
  "_49868_",
  "_49869_",
  "_49870_",
  "_49871_",
  "_49872_",
  "_49873_",
  "_49874_",
  "_49875_",
  "_49876_",
  "_49877_",
  "_49878_",
  "_49879_",
  "_49880_",
  "_49881_",
  "_49882_",
  "_49883_",
  "_49884_",
  "_49885_",
  "_49886_",
  "_49889_",
  "_49890_",
  "_49893_",
  "_49898_",
  "_49899_",
  "_49900_",
  "_49901_",
  "_49902_",
  "_49903_",
  "_49904_",
  "_49905_",
  "_49906_",
  "_49907_",
  "_49908_",
  "_49909_",
  "_49910_",
  "_49911_",
  "_49912_",
  "_49913_",
  "_49914_",
  "_49915_",
  "_49916_",
  "_49917_",
  "_49918_",
  "_49919_",
  "_49920_",
  "_49921_",
  "_49922_",
  "_49923_",
  "_49924_",
  "_49925_",
  "_49926_",
  "_49927_",
  "_49928_",
  "_49929_",
  "_49930_",
  "_49931_",
  "_49932_",
  "_49933_",
  "_49934_",
  "_49935_",
  "_49936_",
  "_49937_",
  "_49938_",
  "_49939_",
  "_49940_",
  "_49941_",
  "_49942_",
  "_49943_",
  "_49944_",
  "_49945_",
  "_49946_",
  "_49947_",
  "_49948_",
  "_49949_",
  "_49950_",
  "_49956_",
  "_49957_",
  "_49958_",
  "_49963_",
  "_49964_",
  "_49970_",
  "_49971_",
  "_49972_",
  "_49973_",
  "_49974_",
  "_49975_",
  "_49984_",
  "_49985_",
  "_49986_",
  "_49991_",
  "_49992_",
  "_49995_",
  "_49996_",
  "_49997_",
  "_49998_",
  "_49999_",
  "_50002_",
  "_50003_",
  "_50004_",
  "_50005_",
  "_50006_",
  "_50007_",
  "_50008_",
  "_50009_",
  "_50010_",
  "_50011_",
  "_50013_",
  "_50014_",
  "_50018_",
  "_50019_",
  "_50020_",
  "_50027_",
  "_50030_",
  "_50031_",
  "_50032_",
  "_50034_",
  "_50036_",
  "_50037_",
  "_50038_",
  "_50039_",
  "_50041_",
  "_50045_",
  "_50046_",
  "_50051_",
  "_50053_",
  "_50054_",
  "_50055_",
  "_50056_",
  "_50057_",
  "_50058_",
  "_50059_",
  "_50060_",
  "_50061_",
  "_50064_",
  "_50073_",
  "_50084_",
  "_50100_",
  "_50101_",
  "_50102_",
  "_50103_",
  "_50104_",
  "_50105_",
  "_50106_",
  "_50107_",
  "_50108_",
  "_50109_",
  "_50110_",
  "_50111_",
  "_50112_",
  "_50113_",
  "_50114_",
  "_50115_",
  "_50116_",
  "_50117_",
  "_50118_",
  "_50119_",
  "_50120_",
  "_50121_",
  "_50122_",
  "_50123_",
  "_50124_",
  "_50125_",
  "_50126_",
  "_50127_",
  "_50128_",
  "_50129_",
  "_50130_",
  "_50131_",
  "_50132_",
  "_50133_",
  "_50134_",
  "_50135_",
  "_50136_",
  "_50137_",
  "_50138_",
  "_50139_",
  "_50140_",
  "_50141_",
  "_50142_",
  "_50143_",
  "_50144_",
  "_50145_",
  "_50146_",
  "_50147_",
  "_50148_",
  "_50149_",
  "_50150_",
  "_50151_",
  "_50152_",
  "_50153_",
  "_50154_",
  "_50155_",
  "_50156_",
  "_50157_",
  "_50158_",
  "_50159_",
  "_50160_",
  "_50161_",
  "_50162_",
  "_50163_",
  "_50164_",
  "_50165_",
  "_50166_",
  "_50167_",
  "_50168_",
  "_50169_",
  "_50170_",
  "_50171_",
  "_50172_",
  "_50175_",
  "_50176_",
  "_50177_",
  "_50180_",
  "_50183_",
  "_50184_",
  "_50185_",
  "_50186_",
  "_50187_",
  "_50188_",
  "_50189_",
  "_50190_",
  "_50191_",
  "_50192_",
  "_50193_",
  "_50194_",
  "_50195_",
  "_50196_",
  "_50197_",
  "_50198_",
  "_50201_",
  "_50202_",
  "_50203_",
  "_50204_",
  "_50205_",
  "_50206_",
  "_50207_",
  "_50208_",
  "_50209_",
  "_50210_",
  "_50211_",
  "_50212_",
  "_50213_",
  "_50214_",
  "_50215_",
  "_50216_",
  "_50217_",
  "_50218_",
  "_50219_",
  "_50220_",
  "_50221_",
  "_50222_",
  "_50223_",
  "_50224_",
  "_50225_",
  "_50226_",
  "_50227_",
  "_50228_",
  "_50229_",
  "_50230_",
  "_50231_",
  "_50232_",
  "_50233_",
  "_50234_",
  "_50235_",
  "_50236_",
  "_50237_",
  "_50238_",
  "_50239_",
  "_50240_",
  "_50241_",
  "_50242_",
  "_50243_",
  "_50244_",
  "_50250_",
  "_50251_",
  "_50252_",
  "_50253_",
  "_50254_",
  "_50255_",
  "_50256_",
  "_50257_",
  "_50258_",
  "_50259_",
  "_50260_",
  "_50261_",
  "_50262_",
  "_50263_",
  "_50264_",
  "_50265_",
  "_50266_",
  "_50267_",
  "_50268_",
  "_50269_",
  "_50270_",
  "_50271_",
  "_50272_",
  "_50273_",
  "_50274_",
  "_50278_",
  "_50279_",
  "_50280_",
  "_50281_",
  "_50282_",
  "_50283_",
  "_50284_",
  "_50285_",
  "_50286_",
  "_50287_",
  "_50288_",
  "_50289_",
  "_50290_",
  "_50291_",
  "_50292_",
  "_50293_",
  "_50294_",
  "_50295_",
  "_50296_",
  "_50297_",
  "_50298_",
  "_50299_",
  "_50300_",
  "_50301_",
  "_50302_",
  "_50303_",
  "_50304_",
  "_50305_",
  "_50306_",
  "_50307_",
  "_50308_",
  "_50309_",
  "_50310_",
  "_50311_",
  "_50312_",
  "_50313_",
  "_50314_",
  "_50315_",
  "_50316_",
  "_50317_",
  "_50318_",
  "_50319_",
  "_50320_",
  "_50321_",
  "_50322_",
  "_50323_",
  "_50324_",
  "_50325_",
  "_50326_",
  "_50327_",
  "_50328_",
  "_50329_",
  "_50330_",
  "_50331_",
  "_50332_",
  "_50333_",
  "_50334_",
  "_50335_",
  "_50336_",
  "_50337_",
  "_50338_",
  "_50339_",
  "_50340_",
  "_50341_",
  "_50342_",
  "_50343_",
  "_50497_",
  "_50498_",
  "_50499_",
  "_50500_",
  "_50501_",
  "_50502_",
  "_50503_",
  "_50504_",
  "_50505_",
  "_50506_",
  "_50507_",
  "_50508_",
  "_50509_",
  "_50510_",
  "_50511_",
  "_50512_",
  "_50513_",
  "_50514_",
  "_50515_",
  "_50516_",
  "_50517_",
  "_50518_",
  "_50519_",
  "_50520_",
  "_50521_",
  "_50522_",
  "_50523_",
  "_50524_",
  "_50525_",
  "_50526_",
  "_50527_",
  "_50528_",
  "_50529_",
  "_50530_",
  "_50531_",
  "_50532_",
  "_50533_",
  "_50534_",
  "_50535_",
  "_50536_",
  "_50537_",
  "_50538_",
  "_50539_",
  "_50540_",
  "_50541_",
  "_50542_",
  "_50543_",
  "_50544_",
  "_50545_",
  "_50546_",
  "_50547_",
  "_50548_",
  "_50549_",
  "_50550_",
  "_50551_",
  "_50552_",
  "_50553_",
  "_50554_",
  "_50555_",
  "_50556_",
  "_50557_",
  "_50558_",
  "_50559_",
  "_50560_",
  "_50561_",
  "_50562_",
  "_50563_",
  "_50564_",
  "_50565_",
  "_50566_",
  "_50567_",
  "_50568_",
  "_50569_",
  "_50570_",
  "_50571_",
  "_50572_",
  "_50573_",
  "_50574_",
  "_50575_",
  "_50576_",
  "_50577_",
  "_50578_",
  "_50579_",
  "_50580_",
  "_50581_",
  "_50582_",
  "_50583_",
  "_50584_",
  "_50585_",
  "_50586_",
  "_50587_",
  "_50588_",
  "_50589_",
  "_50590_",
  "_50591_",
  "_50592_",
  "_50593_",
  "_50594_",
  "_50595_",
  "_50596_",
  "_50597_",
  "_50598_",
  "_50599_",
  "_50600_",
  "_50601_",
  "_50602_",
  "_50603_",
  "_50604_",
  "_50605_",
  "_50606_",
  "_50607_",
  "_50608_",
  "_50609_",
  "_50610_",
  "_50611_",
  "_50612_",
  "_50613_",
  "_50614_",
  "_50615_",
  "_50616_",
  "_50617_",
  "_50618_",
  "_50619_",
  "_50620_",
  "_50621_",
  "_50622_",
  "_50623_",
  "_50624_",
  "_50625_",
  "_50626_",
  "_50627_",
  "_50628_",
  "_50629_",
  "_50630_",
  "_50631_",
  "_50632_",
  "_50633_",
  "_50634_",
  "_50635_",
  "_50636_",
  "_50637_",
  "_50638_",
  "_50639_",
  "_50640_",
  "_50641_",
  "_50642_",
  "_50645_",
  "_50646_",
  "_50647_",
  "_50648_",
  "_50649_",
  "_50650_",
  "_50651_",
  "_50652_",
  "_50653_",
  "_50654_",
  "_50655_",
  "_50656_",
  "_50657_",
  "_50658_",
  "_50659_",
  "_50660_",
  "_50661_",
  "_50662_",
  "_50663_",
  "_50664_",
  "_50665_",
  "_50666_",
  "_51932_",
  "_51948_",
  "_51958_",
  "_51994_",
  "_51996_",
  "_52000_",
  "_52004_",
  "_53654_",
  "_54315_",
  "_55308_",
  "_55438_",
  "_55530_",
  "_57221_",
  "_57228_",
  "_57356_",
  "_57369_",
  "_57382_",
  "_57712_",
  "_57953_",
  "_58114_",
  "_58121_",
  "_58165_",
  "_58263_",
  "_58449_",
  "_58463_",
  "_58547_",
  "_58566_",
  "_58581_",
  "_58850_",
  "_58877_",
  "_59042_",
  "_59130_",
  "_59143_",
  "_59150_",
  "_59177_",
  "_59212_",
  "_60484_",
  "_60485_",
  "_60486_",
  "_60487_",
  "_60488_",
  "_60489_",
  "_60490_",
  "_60491_",
  "_60492_",
  "_60493_",
  "_60494_",
  "_60495_",
  "_60496_",
  "_60497_",
  "_60498_",
  "_60499_",
  "_60500_",
  "_60501_",
  "_60502_",
  "_60503_",
  "_60504_",
  "_60505_",
  "_60506_",
  "_60507_",
  "_60508_",
  "_60509_",
  "_60510_",
  "_60511_",
  "_60512_",
  "_60513_",
  "_60514_",
  "_60515_",
  "_60517_",
  "_60518_",
  "_60519_",
  "_60520_",
  "_60521_",
  "_60522_",
  "_60523_",
  "_60524_",
  "_60525_",
  "_60526_",
  "_60527_",
  "_60528_",
  "_60529_",
  "_60530_",
  "_60531_",
  "_60532_",
  "_60533_",
  "_60534_",
  "_60535_",
  "_60536_",
  "_60537_",
  "_60538_",
  "_60539_",
  "_60540_",
  "_60541_",
  "_60542_",
  "_60543_",
  "_60544_",
  "_60545_",
  "_60546_",
  "_60547_",
  "_60548_",
  "_60549_",
  "_60550_",
  "_60551_",
  "_60552_",
  "_60553_",
  "_60554_",
  "_60555_",
  "_60556_",
  "_60557_",
  "_60558_",
  "_60559_",
  "_60560_",
  "_60561_",
  "_60562_",
  "_60563_",
  "_60564_",
  "_60565_",
  "_60566_",
  "_60567_",
  "_60568_",
  "_60569_",
  "_60570_",
  "_60571_",
  "_60572_",
  "_60573_",
  "_60574_",
  "_60575_",
  "_60576_",
  "_60577_",
  "_60578_",
  "_60579_",
  "_60580_",
  "_60581_",
  "_60582_",
  "_60583_",
  "_60584_",
  "_60585_",
  "_60586_",
  "_60587_",
  "_60590_",
  "_60593_",
  "_60596_",
  "_60597_",
  "_60600_",
  "_60603_",
  "_60604_",
  "_60605_",
  "_60606_",
  "_60607_",
  "_60608_",
  "_60611_",
  "_60612_",
  "_60615_",
  "_60616_",
  "_60617_",
  "_60620_",
  "_60621_",
  "_60624_",
  "_60625_",
  "_60628_",
  "_60629_",
  "_60632_",
  "_60633_",
  "_60634_",
  "_60637_",
  "_60638_",
  "_60639_",
  "_60640_",
  "_60641_",
  "_60642_",
  "_60643_",
  "_60644_",
  "_60647_",
  "_60648_",
  "_60649_",
  "_60650_",
  "_60651_",
  "_60652_",
  "_60655_",
  "_60656_",
  "_60659_",
  "_60660_",
  "_60663_",
  "_60664_",
  "_60667_",
  "_60668_",
  "_60671_",
  "_60672_",
  "_60675_",
  "_60676_",
  "_60679_",
  "_60680_",
  "_60683_",
  "_60684_",
  "_60687_",
  "_60690_",
  "_60691_",
  "_60692_",
  "_60695_",
  "_60696_",
  "_60697_",
  "_60698_",
  "_60699_",
  "_60702_",
  "_60705_",
  "_60708_",
  "_60709_",
  "_60712_",
  "_60715_",
  "_60716_",
  "_60717_",
  "_60718_",
  "_60719_",
  "_60720_",
  "_60723_",
  "_60724_",
  "_60727_",
  "_60728_",
  "_60729_",
  "_60732_",
  "_60733_",
  "_60736_",
  "_60737_",
  "_60740_",
  "_60741_",
  "_60744_",
  "_60745_",
  "_60746_",
  "_60749_",
  "_60750_",
  "_60751_",
  "_60752_",
  "_60753_",
  "_60754_",
  "_60755_",
  "_60756_",
  "_60759_",
  "_60763_",
  "_60764_",
  "_60767_",
  "_60770_",
  "_60771_",
  "_60772_",
  "_60773_",
  "_60774_",
  "_60775_",
  "_60778_",
  "_60779_",
  "_60782_",
  "_60783_",
  "_60786_",
  "_60789_",
  "_60792_",
  "_60793_",
  "_60794_",
  "_60795_",
  "_60796_",
  "_60799_",
  "_60800_",
  "_60801_",
  "_60804_",
  "_60807_",
  "_60808_",
  "_60809_",
  "_60811_",
  "_60812_",
  "_60813_",
  "_60814_",
  "_60817_",
  "_60818_",
  "_60819_",
  "_60820_",
  "_60821_",
  "_60822_",
  "_60825_",
  "_60826_",
  "_60829_",
  "_60830_",
  "_60833_",
  "_60834_",
  "_60837_",
  "_60838_",
  "_60841_",
  "_60842_",
  "_60845_",
  "_60846_",
  "_60849_",
  "_60850_",
  "_60853_",
  "_60854_",
  "_60857_",
  "_60858_",
  "_60861_",
  "_60862_",
  "_60865_",
  "_60866_",
  "_60867_",
  "_60868_",
  "_60869_",
  "_60872_",
  "_60875_",
  "_60878_",
  "_60879_",
  "_60882_",
  "_60885_",
  "_60886_",
  "_60887_",
  "_60888_",
  "_60889_",
  "_60890_",
  "_60893_",
  "_60894_",
  "_60897_",
  "_60898_",
  "_60901_",
  "_60904_",
  "_60905_",
  "_60906_",
  "_60907_",
  "_60910_",
  "_60911_",
  "_60914_",
  "_60915_",
  "_60916_",
  "_60919_",
  "_60920_",
  "_60921_",
  "_60922_",
  "_60923_",
  "_60924_",
  "_60925_",
  "_60926_",
  "_60929_",
  "_60930_",
  "_60933_",
  "_60934_",
  "_60937_",
  "_60938_",
  "_60941_",
  "_60944_",
  "_60945_",
  "_60946_",
  "_60947_",
  "_60948_",
  "_60949_",
  "_60952_",
  "_60953_",
  "_60956_",
  "_60957_",
  "_60958_",
  "_60961_",
  "_60962_",
  "_60965_",
  "_60966_",
  "_60969_",
  "_60970_",
  "_60973_",
  "_60974_",
  "_60975_",
  "_60978_",
  "_60979_",
  "_60980_",
  "_60981_",
  "_60982_",
  "_60983_",
  "_60984_",
  "_60987_",
  "_60990_",
  "_60993_",
  "_60996_",
  "_60999_",
  "_61002_",
  "_61005_",
  "_61006_",
  "_61007_",
  "_61008_",
  "_61009_",
  "_61010_",
  "_61013_",
  "_61014_",
  "_61017_",
  "_61018_",
  "_61019_",
  "_61022_",
  "_61023_",
  "_61024_",
  "_61025_",
  "_61026_",
  "_61029_",
  "_61030_",
  "_61031_",
  "_61034_",
  "_61035_",
  "_61036_",
  "_61037_",
  "_61038_",
  "_61039_",
  "_61040_",
  "_61041_",
  "_61317_",
  "_76582_",
  "_76584_",
  "_76585_",
  "_76587_",
  "_76588_",
  "_76590_",
  "_76591_",
  "_76593_",
  "_76594_",
  "_76596_",
  "_76597_",
  "_76599_",
  "_76600_",
  "_76602_",
  "_76603_",
  "_76605_",
  "_76606_",
  "_76608_",
  "_76609_",
  "_76611_",
  "_76612_",
  "_76613_",
  "_76615_",
  "_76616_",
  "_76617_",
  "_76618_",
  "_76619_",
  "_76620_",
  "_76621_",
  "_76622_",
  "_76623_",
  "_76624_",
  "_76625_",
  "_76626_",
  "_76627_",
  "_76628_",
  "_76629_",
  "_76630_",
  "_76631_",
  "_76632_",
  "_76633_",
  "_76634_",
  "_76635_",
  "_76636_",
  "_76637_",
  "_76638_",
  "_76639_",
  "_76640_",
  "_76641_",
  "_76642_",
  "_76643_",
  "_76644_",
  "_76645_",
  "_76646_",
  "_76647_",
  "_76648_",
  "_76649_",
  "_76650_",
  "_76651_",
  "_76652_",
  "_76653_",
  "_76654_",
  "_76655_",
  "_76656_",
  "_76657_",
  "_76658_",
  "_76659_",
  "_76660_",
  "_76661_",
  "_76662_",
  "_76663_",
  "_76664_",
  "_76665_",
  "_76666_",
  "_76667_",
  "_76668_",
  "_76669_",
  "_76670_",
  "_76671_",
  "_76672_",
  "_76673_",
  "_76674_",
  "_76675_",
  "_76676_",
  "_76677_",
  "_76678_",
  "_76679_",
  "_76680_",
  "_76681_",
  "_76682_",
  "_76683_",
  "_76684_",
  "_76685_",
  "_76686_",
  "_76687_",
  "_76688_",
  "_76689_",
  "_76690_",
  "_76691_",
  "_76692_",
  "_76693_",
  "_76694_",
  "_76695_",
  "_76696_",
  "_76697_",
  "_76698_",
  "_76699_",
  "_76700_",
  "_76701_",
  "_76702_",
  "_76703_",
  "_76704_",
  "_76705_",
  "_76706_",
  "_76707_",
  "_76708_",
  "_76709_",
  "_76710_",
  "_76711_",
  "_76712_",
  "_76713_",
  "_76714_",
  "_76715_",
  "_76716_",
  "_76717_",
  "_76718_",
  "_76719_",
  "_76720_",
  "_76721_",
  "_76722_",
  "_76723_",
  "_76724_",
  "_76725_",
  "_76727_",
  "_76728_",
  "_76729_",
  "_76730_",
  "_76731_",
  "_76732_",
  "_76733_",
  "_76734_",
  "_76735_",
  "_76736_",
  "_76737_",
  "_76738_",
  "_76739_",
  "_76740_",
  "_76741_",
  "_76742_",
  "_76743_",
  "_76744_",
  "_76745_",
  "_76746_",
  "_76747_",
  "_76748_",
  "_76749_",
  "_76751_",
  "_76752_",
  "_76753_",
  "_76754_",
  "_76755_",
  "_76756_",
  "_76757_",
  "_76758_",
  "_76759_",
  "_76760_",
  "_76761_",
  "_76762_",
  "_76763_",
  "_76764_",
  "_76765_",
  "_76766_",
  "_76767_",
  "_76768_",
  "_76769_",
  "_76770_",
  "_76771_",
  "_76772_",
  "_76773_",
  "_76774_",
  "_76775_",
  "_76776_",
  "_76777_",
  "_76778_",
  "_76779_",
  "_76780_",
  "_76781_",
  "_76783_",
  "_76784_",
  "_76785_",
  "_76786_",
  "_76787_",
  "_76788_",
  "_76789_",
  "_76790_",
  "_76791_",
  "_76792_",
  "_76793_",
  "_76794_",
  "_76795_",
  "_76796_",
  "_76797_",
  "_76798_",
  "_76799_",
  "_76800_",
  "_76802_",
  "_76804_",
  "_76805_",
  "_76806_",
  "_76807_",
  "_76808_",
  "_76809_",
  "_76811_",
  "_76812_",
  "_76813_",
  "_76814_",
  "_76815_",
  "_76816_",
  "_76817_",
  "_76818_",
  "_76819_",
  "_76820_",
  "_76821_",
  "_76822_",
  "_76823_",
  "_76824_",
  "_76825_",
  "_76826_",
  "_76827_",
  "_76828_",
  "_76829_",
  "_76830_",
  "_76831_",
  "_76832_",
  "_76833_",
  "_76835_",
  "_76836_",
  "_76837_",
  "_76838_",
  "_76839_",
  "_76840_",
  "_76841_",
  "_76842_",
  "_76843_",
  "_76844_",
  "_76845_",
  "_76846_",
  "_76847_",
  "_76848_",
  "_76849_",
  "_76850_",
  "_76851_",
  "_76852_",
  "_76853_",
  "_76854_",
  "_76855_",
  "_76856_",
  "_76857_",
  "_76858_",
  "_76859_",
  "_76860_",
  "_76861_",
  "_76863_",
  "_76864_",
  "_76865_",
  "_76866_",
  "_76867_",
  "_76868_",
  "_76869_",
  "_76870_",
  "_76871_",
  "_76872_",
  "_76873_",
  "_76874_",
  "_76875_",
  "_76876_",
  "_76877_",
  "_76878_",
  "_76879_",
  "_76880_",
  "_76881_",
  "_76882_",
  "_76883_",
  "_76884_",
  "_76885_",
  "_76886_",
  "_76887_",
  "_76888_",
  "_76889_",
  "_76890_",
  "_76891_",
  "_76893_",
  "_76894_",
  "_76895_",
  "_76896_",
  "_76897_",
  "_76898_",
  "_76899_",
  "_76900_",
  "_76901_",
  "_76902_",
  "_76903_",
  "_76904_",
  "_76905_",
  "_76906_",
  "_76907_",
  "_76908_",
  "_76909_",
  "_76910_",
  "_76911_",
  "_76912_",
  "_76913_",
  "_76914_",
  "_76915_",
  "_76916_",
  "_76917_",
  "_76918_",
  "_76919_",
  "_76920_",
  "_76921_",
  "_76922_",
  "_76923_",
  "_76924_",
  "_77958_",
  "_78085_",
  "_79238_",
  "_79239_",
  "_79240_",
  "_79241_",
  "_79242_",
  "_79243_",
  "_79249_",
  "_79250_",
  "_79251_",
  "_79252_",
  "_79253_",
  "_79254_",
  "_79255_",
  "_79256_",
  "_79257_",
  "_79258_",
  "_79259_",
  "_79260_",
  "_79261_",
  "rebuffer1102",
  "rebuffer1194",
  "rebuffer1258",
  "rebuffer1277",
  "rebuffer1288",
  "rebuffer1289",
  "rebuffer1291",
  "rebuffer1295",
  "rebuffer1296",
  "rebuffer1301",
  "rebuffer1305",
  "rebuffer1315",
  "rebuffer1317",
  "rebuffer1323",
  "rebuffer1324",
  "rebuffer1325",
  "rebuffer1326",
  "rebuffer1327",
  "rebuffer1328",
  "rebuffer1333",
  "rebuffer1334",
  "rebuffer1694",
  "rebuffer1695",
  "rebuffer1696",
  "rebuffer1698",
  "rebuffer1701",
  "rebuffer1805",
  "rebuffer1806",
  "rebuffer1807",
  "rebuffer1809",
  "rebuffer1810",
  "rebuffer1819",
  "rebuffer1856",
  "rebuffer1857",
  "rebuffer1862",
  "rebuffer1863",
  "rebuffer2157",
  "rebuffer2160",
  "rebuffer2161",
  "rebuffer2244",
  "rebuffer2245",
  "rebuffer2246",
  "rebuffer2247",
  "rebuffer2248",
  "rebuffer2249",
  "rebuffer2663",
  "rebuffer2832",
  "rebuffer2959",
  "rebuffer2962",
  "rebuffer3014",
  "rebuffer3064",
  "rebuffer3065",
  "rebuffer3103",
  "rebuffer3104",
  "rebuffer3105",
  "rebuffer3106",
  "rebuffer4086",
  "rebuffer4088",
  "rebuffer4097",
  "rebuffer4100",
  "rebuffer4105",
  "rebuffer4109",
  "rebuffer4111",
  "rebuffer4114",
  "rebuffer4116",
  "rebuffer4118",
  "rebuffer4125",
  "rebuffer4146",
  "rebuffer4150",
  "rebuffer4153",
  "rebuffer4155",
  "rebuffer4164",
  "rebuffer4166",
  "rebuffer4168",
  "rebuffer4174",
  "rebuffer4176",
  "rebuffer4178",
  "rebuffer4179",
  "rebuffer4183",
  "rebuffer4192",
  "rebuffer4194",
  "rebuffer4196",
  "rebuffer4201",
  "rebuffer4203",
  "rebuffer4205",
  "rebuffer4207",
  "rebuffer4212",
  "rebuffer4237",
  "rebuffer4240",
  "rebuffer4245",
  "rebuffer4247",
  "rebuffer4251",
  "rebuffer4253",
  "rebuffer4268",
  "rebuffer4270",
  "rebuffer4275",
  "rebuffer4282",
  "rebuffer4292",
  "rebuffer4299",
  "rebuffer4302",
  "rebuffer4305",
  "rebuffer4307",
  "rebuffer4326",
  "rebuffer4334",
  "rebuffer4339",
  "rebuffer4465",
  "rebuffer4508",
  "rebuffer4552",
  "rebuffer4556",
  "rebuffer4560",
  "rebuffer4562",
  "rebuffer4563",
  "rebuffer4567",
  "rebuffer4571",
  "rebuffer4576",
  "rebuffer4581",
  "rebuffer4972",
  "rebuffer4975",
  "rebuffer4981",
  "rebuffer4985",
  "rebuffer4986",
  "rebuffer4989",
  "rebuffer4990",
  "rebuffer4991",
  "rebuffer4993",
  "rebuffer4995",
  "rebuffer4997",
  "rebuffer4999",
  "rebuffer5001",
  "rebuffer5002",
  "rebuffer5005",
  "rebuffer5238",
  "rebuffer5239",
  "rebuffer5240",
  "rebuffer5241",
  "rebuffer5396",
  "rebuffer5424",
  "rebuffer5425",
  "rebuffer5593",
  "rebuffer5597",
  "rebuffer5873",
  "rebuffer5874",
  "rebuffer73",
  "rebuffer74",
  "rebuffer805",
  "rebuffer813",
  "rebuffer865",
  "rebuffer868",
  "rebuffer869",
  "rebuffer870",
  "rebuffer8720",
  "rebuffer8725",
  "rebuffer8729",
  "rebuffer8730",
  "rebuffer875",
  "remap6255",
  "remap6256",
  "remap6257",
  "remap6258",
  "remap6259",
  "remap6268",
]
