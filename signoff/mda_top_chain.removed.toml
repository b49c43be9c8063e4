# written by `make chain-removed-list` (scripts/eco_removed.py) from the patch step's removed_cells.txt
[frozen]
except = [
    "_068517_",
    "_068521_",
    "_068525_",
    "_068526_",
    "_068527_",
    "_068528_",
    "_068532_",
    "_073517_",
    "_073518_",
    "_073520_",
    "_073521_",
    "_073522_",
    "_073524_",
    "_073525_",
    "_073526_",
    "_073528_",
    "_073529_",
    "_073530_",
    "_073532_",
    "_081126_",
    "_081137_",
    "_081139_",
    "_081143_",
    "_081145_",
    "_081147_",
    "remap24432",
    "remap26209",
    "remap27175",
    "remap29618",
    "remap29823",
    "remap30276",
    "remap30277",
    "remap30278",
    "remap31027",
    "remap31028",
    "remap31239",
]
