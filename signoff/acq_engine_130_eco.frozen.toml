# written by eco/north_pins.tcl: the instances that the late change moves
[frozen]
except = [
    "hold25669",
    "port_0",
    "port_1",
    "port_2",
    "port_3",
    "port_4",
    "port_5",
    "port_6",
    "port_7",
    "port_8",
    "port_9",
    "port_10",
    "port_11",
    "port_12",
    "port_13",
    "port_14",
    "port_15",
    "port_16",
    "port_17",
    "port_18",
    "port_19",
    "port_20",
    "port_21",
    "port_22",
    "port_23",
    "port_24",
    "port_25",
    "port_26",
    "port_27",
    "port_28",
    "port_29",
    "port_30",
    "port_31",
    "port_32",
    "port_33",
    "port_34",
    "port_35",
    "port_36",
    "port_37",
    "port_38",
    "port_39",
    "port_40",
    "port_41",
    "port_42",
    "port_43",
    "port_44",
    "port_45",
    "port_46",
    "port_47",
    "port_48",
    "port_49",
    "port_50",
    "port_51",
    "port_52",
    "port_53",
    "port_54",
    "port_55",
    "port_56",
    "port_57",
    "port_58",
    "port_59",
    "port_60",
    "port_61",
    "port_62",
    "port_63",
    "port_64",
    "port_65",
    "port_66",
    "port_67",
    "port_68",
    "port_69",
    "port_70",
    "port_71",
    "port_72",
    "port_73",
    "port_74",
    "port_75",
    "port_76",
    "port_77",
    "port_78",
    "port_79",
    "port_80",
    "port_81",
    "port_82",
    "port_83",
    "port_84",
    "port_85",
    "port_86",
    "port_87",
    "port_88",
    "port_89",
    "port_90",
    "port_91",
    "port_92",
    "port_93",
    "port_94",
    "port_95",
    "port_96",
    "port_97",
    "port_98",
    "port_99",
    "port_100",
    "port_101",
    "port_102",
    "port_103",
    "port_104",
    "port_105",
    "port_106",
    "port_107",
    "port_108",
    "port_109",
    "port_110",
    "port_111",
    "port_112",
    "port_113",
    "port_114",
    "port_115",
    "port_116",
    "port_117",
    "port_118",
    "port_119",
    "port_120",
    "port_121",
    "port_122",
    "port_123",
    "port_124",
    "port_125",
    "port_126",
    "port_127",
    "port_128",
    "port_129",
    "port_130",
    "port_131",
    "rebuffer4300",
    "rebuffer20878",
    "rebuffer20880",
]
