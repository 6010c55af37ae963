# Exceptions of the frozen check of ECO 1, one group each, written by eco/frozen_list.py from
# the 1.0 and ECO final DEFs (make eco-frozen). Filler and decap cells are left out.

[frozen]
except = [
  # sinks, 9: new sinks of the core_clk tree: the nine RECORD_MASK scan flops, which take the clock leaf of the settings register beside them
  "u_regs.record_mask[1]$_DFFE_PP_",
  "u_regs.record_mask[2]$_DFFE_PP_",
  "u_regs.record_mask[3]$_DFFE_PP_",
  "u_regs.record_mask[4]$_DFFE_PP_",
  "u_regs.record_mask[5]$_DFFE_PP_",
  "u_regs.record_mask[6]$_DFFE_PP_",
  "u_regs.record_mask[7]$_DFFE_PP_",
  "u_regs.record_mask[8]$_DFFE_PP_",
  "u_regs.record_mask[9]$_DFFE_PP_",
  # removed, 227: 1.0 gates that drive nothing once the changed points take the new logic, removed by the ECO
  "_051458_",
  "_051657_",
  "_051658_",
  "_051660_",
  "_051661_",
  "_051664_",
  "_051665_",
  "_051667_",
  "_051669_",
  "_051670_",
  "_051673_",
  "_051674_",
  "_051675_",
  "_051676_",
  "_051686_",
  "_051687_",
  "_051688_",
  "_051689_",
  "_051690_",
  "_051692_",
  "_051693_",
  "_051754_",
  "_051758_",
  "_051769_",
  "_051770_",
  "_051773_",
  "_051774_",
  "_051775_",
  "_051776_",
  "_051779_",
  "_051780_",
  "_051781_",
  "_051782_",
  "_051785_",
  "_051788_",
  "_051791_",
  "_051792_",
  "_051794_",
  "_051795_",
  "_051796_",
  "_051797_",
  "_051799_",
  "_051805_",
  "_051806_",
  "_051807_",
  "_051809_",
  "_051810_",
  "_051811_",
  "_051812_",
  "_051828_",
  "_051829_",
  "_051834_",
  "_051835_",
  "_052533_",
  "_052536_",
  "_052539_",
  "_052540_",
  "_052541_",
  "_052542_",
  "_052543_",
  "_052544_",
  "_052545_",
  "_053246_",
  "_053247_",
  "_053252_",
  "_053253_",
  "_053254_",
  "_053255_",
  "_053256_",
  "_053257_",
  "_053258_",
  "_053264_",
  "_053265_",
  "_053266_",
  "_053267_",
  "_053268_",
  "_053269_",
  "_053270_",
  "_053274_",
  "_053275_",
  "_053276_",
  "_053277_",
  "_053278_",
  "_053279_",
  "_053280_",
  "_053281_",
  "_053282_",
  "_053283_",
  "_053287_",
  "_053288_",
  "_053289_",
  "_053290_",
  "_053292_",
  "_053293_",
  "_053294_",
  "_053297_",
  "_053298_",
  "_053299_",
  "_053300_",
  "_053301_",
  "_053302_",
  "_053305_",
  "_053306_",
  "_053307_",
  "_053308_",
  "_053309_",
  "_053310_",
  "_053311_",
  "_053314_",
  "_053315_",
  "_053316_",
  "_053317_",
  "_053318_",
  "_053320_",
  "_053321_",
  "_053323_",
  "_053324_",
  "_053325_",
  "_053327_",
  "_053328_",
  "_053330_",
  "_053331_",
  "_054539_",
  "_054540_",
  "_054541_",
  "_054543_",
  "_054544_",
  "_054546_",
  "_054548_",
  "_054549_",
  "_054550_",
  "_054551_",
  "_054552_",
  "_054554_",
  "_054555_",
  "_054556_",
  "_054557_",
  "_054558_",
  "_054559_",
  "_054560_",
  "_054561_",
  "_054562_",
  "_054564_",
  "_054565_",
  "_054566_",
  "_054567_",
  "_054568_",
  "_054569_",
  "_054570_",
  "_054571_",
  "_054572_",
  "_054573_",
  "_054574_",
  "_054575_",
  "_054576_",
  "_054577_",
  "_054578_",
  "_054579_",
  "_054580_",
  "_054581_",
  "_054594_",
  "_055202_",
  "_055203_",
  "_055205_",
  "_055206_",
  "_055207_",
  "_055208_",
  "_055209_",
  "_055210_",
  "_055211_",
  "_055212_",
  "_055213_",
  "_055214_",
  "_055215_",
  "_070656_",
  "_070657_",
  "_070658_",
  "_070659_",
  "_070660_",
  "_070661_",
  "_070662_",
  "_077457_",
  "_077458_",
  "_077459_",
  "_077460_",
  "_077461_",
  "_077462_",
  "_077463_",
  "_077464_",
  "_077470_",
  "_077473_",
  "_077475_",
  "_077476_",
  "_077478_",
  "_077479_",
  "_077480_",
  "_077481_",
  "_077483_",
  "_077511_",
  "_077515_",
  "_077516_",
  "_077517_",
  "_077519_",
  "_077520_",
  "_077521_",
  "_077522_",
  "_077524_",
  "_077562_",
  "_077563_",
  "_077565_",
  "_077566_",
  "_077567_",
  "_077569_",
  "_077570_",
  "_077575_",
  "_077576_",
  "_077578_",
  "_077579_",
  "_077580_",
  "_077582_",
  "_077583_",
  "_077584_",
  "_077585_",
  "rebuffer13740",
  "rebuffer13744",
  "rebuffer7048",
  "rebuffer8226",
  # moved, 1: cells moved by the ECO's legalization; every cell that kept its size was locked
  "_053221_",
]
