odb::dbInst_create $block [$db findMaster DFFASRHQNx1_ASAP7_75t_L] u_entry/selftest_async_reg
