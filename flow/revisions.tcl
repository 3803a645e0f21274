# layout folder, as sign-off's runs name it, and constraints of each mode for every revision; the
# threshold fix is made on its revision's routed layout and keeps that revision's constraints and
# port budgets
set revisions {
    acq_engine {
        build build/flow
        func flow/acq_engine.func.sdc
        shift flow/acq_engine.shift.sdc
    }
    acq_engine_eco {
        build build/eco
        func flow/acq_engine_eco.func.sdc
        shift flow/acq_engine.shift.sdc
    }
    acq_engine_fix {
        build build/fix
        func flow/acq_engine.func.sdc
        shift flow/acq_engine.shift.sdc
    }
    acq_engine_eco_fix {
        build build/eco_fix
        func flow/acq_engine_eco.func.sdc
        shift flow/acq_engine.shift.sdc
    }
    acq_engine_130 {
        build build/flow130
        func flow/acq_engine_130.func.sdc
        shift flow/acq_engine.shift.sdc
    }
    acq_engine_130_eco {
        build build/eco130
        func flow/acq_engine_130_eco.func.sdc
        shift flow/acq_engine.shift.sdc
    }
}

proc revision_setting {revision name} {
    if {![dict exists $::revisions $revision]} {
        error "no revision $revision, only [dict keys $::revisions]"
    }
    dict get $::revisions $revision $name
}
