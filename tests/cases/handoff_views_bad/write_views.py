#!/usr/bin/env python3
# Writes the views of the handoff-views-case: base/ holds a cut-down block as
# write_abstract_lef and write_timing_model write it, and eco/ the same block
# with pin tx_data[1] moved, its clock arc dropped and the sense of the reset
# arc to tx_valid[0] flipped.
import os

HERE = os.path.dirname(os.path.abspath(__file__))

PINS = [
    ('clk', 'INPUT', 'M7', '241.92 166.604 241.952 166.86'),
    ('rst_n', 'INPUT', 'M5', '243.648 166.668 243.672 166.86'),
    ('tx_data[0]', 'OUTPUT', 'M5', '424.272 0 424.296 0.192'),
    ('tx_data[1]', 'OUTPUT', 'M5', '424.656 0 424.68 0.192'),
    ('tx_valid[0]', 'OUTPUT', 'M5', '475.584 0 475.608 0.192'),
]
SUPPLIES = [('VDD', 'POWER', '480.768 1.449 481.312 98.937'), ('VSS', 'GROUND', '471.552 1.449 472.096 98.937')]


def lef(moved):
    lines = ['# written by write_views.py', 'VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             'UNITS', '    DATABASE MICRONS 1000 ;', 'END UNITS', '', 'MACRO eider_xbar',
             '  FOREIGN eider_xbar 0 0 ;', '  CLASS BLOCK ;', '  SIZE 483.84 BY 166.86 ;']
    for name, direction, layer, rect in PINS:
        if moved and name == 'tx_data[1]':
            rect = '425.04 0 425.064 0.192'
        lines += [f'  PIN {name}', f'    DIRECTION {direction} ;', '    USE SIGNAL ;', '    PORT',
                  f'      LAYER {layer} ;', f'        RECT  {rect} ;', '    END', f'  END {name}']
    for name, use, rect in SUPPLIES:
        lines += [f'  PIN {name}', '    DIRECTION INOUT ;', f'    USE {use} ;', '    PORT',
                  '      LAYER M7 ;', f'        RECT  {rect} ;', '    END', f'  END {name}']
    lines += ['  OBS']
    for layer in ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']:
        lines += [f'    LAYER {layer} ;', '     RECT  0 0 483.732 166.86 ;']
    lines += ['  END', 'END eider_xbar', 'END LIBRARY']
    return '\n'.join(lines) + '\n'


def arc(related, kind, sense, delay):
    lines = ['      timing() {', f'        related_pin : "{related}";']
    if sense:
        lines.append(f'        timing_sense : {sense};')
    lines.append(f'        timing_type : {kind};')
    for number, table in enumerate(['cell_rise', 'rise_transition', 'cell_fall', 'fall_transition']):
        value = delay + 10 * number if table.startswith('cell') else 17.5 + number
        lines += [f'        {table}(template_1) {{', '          index_1("2.88000,  5.76000,  11.52000");',
                  f'          values("{value:.5f},{value * 1.01:.5f},{value * 1.03:.5f}");', '        }']
    return lines + ['      }']


def check(related, kind, value):
    return ['      timing() {', f'        related_pin : "{related}";', f'        timing_type : {kind};',
            '        rise_constraint(scalar) {', f'          values("{value:.5f}");', '        }',
            '        fall_constraint(scalar) {', f'          values("{value + 2:.5f}");', '        }', '      }']


def liberty(name, changed):
    lines = ['/* written by write_views.py */', f'library ({name}) {{', '  comment : "";',
             '  delay_model : table_lookup;', '  capacitive_load_unit (1,fF);', '  time_unit : "1ps";',
             '  voltage_unit : "1v";', '  library_features(report_delay_calculation);', '',
             '  lu_table_template(template_1) {', '    variable_1 : total_output_net_capacitance;',
             '    index_1("2.88000,  5.76000,  11.52000");', '  }', '  type ("tx_data") {',
             '    base_type : array;', '    data_type : bit;', '    bit_width : 2;', '    bit_from : 1;',
             '    bit_to : 0;', '  }', '',
             '  cell ("eider_xbar") {',
             # write_timing_model leaves the area without its semicolon
             '    area : 80733.542 ', '    is_macro_cell : true;',
             '    pin("clk") {', '      direction : input;', '      clock : true;', '      capacitance : 2.6347;',
             '    }',
             '    pin("rst_n") {', '      direction : input;', '      capacitance : 1.1020;']
    lines += check('clk', 'setup_rising', 412.5) + ['    }']
    lines += ['    bus("tx_data") {', '      bus_type : tx_data;', '      direction : output;',
              '    pin("tx_data[0]") {', '      direction : output;', '      capacitance : 0.1204;']
    lines += arc('clk', 'rising_edge', '', 590.2) + ['    }']
    lines += ['    pin("tx_data[1]") {', '      direction : output;', '      capacitance : 0.1188;']
    if not changed:
        lines += arc('clk', 'rising_edge', '', 587.9)
    lines += ['    }', '    }']
    lines += ['    pin("tx_valid[0]") {', '      direction : output;', '      capacitance : 0.1352;']
    lines += arc('rst_n', 'combinational', 'negative_unate' if changed else 'positive_unate', 385.7)
    lines += arc('clk', 'rising_edge', '', 579.1) + ['    }', '  }', '}']
    return '\n'.join(lines) + '\n'


for folder, changed, library in (('base', False, 'eider_xbar_SS'), ('eco', True, 'eider_xbar_eco_SS')):
    os.makedirs(os.path.join(HERE, folder), exist_ok=True)
    with open(os.path.join(HERE, folder, 'eider_xbar.lef'), 'w') as handle:
        handle.write(lef(changed))
    with open(os.path.join(HERE, folder, 'eider_xbar_SS.lib'), 'w') as handle:
        handle.write(liberty(library, changed))
