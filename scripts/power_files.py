"""Readers for the files of a sign-off run folder, shared by the power and IR scripts."""
import os
import re
from pathlib import Path

import numpy as np
import pandas as pd

FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
PDK_ROOT = Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
PLATFORM = FLOW_HOME / 'platforms' / 'ihp-sg13g2'
SRAM_DIR = PDK_ROOT / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram'
PIPE_UNITS = ['u_fir', 'u_ped', 'u_cm', 'u_thr', 'u_clus', 'u_ring', 'u_evta', 'u_evtb']
RING_UNITS = {'u_ring', 'u_evta', 'u_evtb'}


def plain(name):
    return name.replace('\\', '')


def read_activity(run):
    """Pin name -> (transitions per second, duty) from the run's activity/activity.tcl."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(Path(run) / 'activity' / 'activity.tcl') as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(run):
    """Instance -> (cell, {pin: net}) from the run's layout/final.v."""
    text = (Path(run) / 'layout' / 'final.v').read_text()
    body = text[text.index(');', text.index('module ')) + 2:]
    statement = re.compile(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
    instances = {}
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('wire', 'input', 'output', 'inout', 'assign', 'endmodule'):
            continue
        nets = {pin: plain(net.strip()) for pin, net in connection.findall(pins) if net}
        instances[plain(name)] = (cell, nets)
    return instances


def lef_sizes():
    """Cell -> (width, height) in microns, from the kit's LEFs and the SRAM LEFs."""
    sizes = {}
    files = sorted((PLATFORM / 'lef').glob('*.lef')) + sorted((SRAM_DIR / 'lef').glob('*.lef'))
    for path in files:
        cell = None
        for line in open(path, errors='replace'):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                cell = words[1]
            elif cell and len(words) >= 4 and words[0] == 'SIZE':
                sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die box and component table (instance, cell, x0, y0, x1, y1 in microns) of a DEF."""
    sizes = lef_sizes()
    rows = []
    units = 1000.0
    die = None
    component = re.compile(r'-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    with open(path) as lines:
        inside = False
        statement = ''
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) / units for value in re.findall(r'-?\d+', line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                statement += line
                if not line.rstrip().endswith(';'):
                    continue
                match = component.search(statement)
                statement = ''
                if not match:
                    continue
                name, cell, x, y, orient = match.groups()
                width, height = sizes.get(cell, (0.0, 0.0))
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                x0, y0 = float(x) / units, float(y) / units
                rows.append((plain(name), cell, x0, y0, x0 + width, y0 + height))
    table = pd.DataFrame(rows, columns=['instance', 'cell', 'x0', 'y0', 'x1', 'y1'])
    return die, table


def is_pad(cell):
    return cell.startswith(('sg13g2_IOPad', 'sg13g2_Filler', 'sg13g2_Corner', 'bondpad'))


def is_macro(cell):
    return cell.startswith('RM_IHPSG13')


def read_voltages(path):
    """Voltage file of one rail: instance, x, y, volts."""
    table = pd.read_csv(path)
    table.columns = ['instance', 'terminal', 'layer', 'x', 'y', 'volts']
    table['instance'] = table.instance.map(plain)
    return table


def rail_drop(table, net, supply):
    """Drop of every node in volts; the VSS file holds the rise above ground."""
    if net.upper().startswith('VSS'):
        return table.volts.to_numpy()
    return supply - table.volts.to_numpy()


def supply_of(folder, net):
    """Supply voltage that the IR deck of this rail in folder used."""
    deck = (Path(folder) / f'{net}.tcl').read_text()
    return float(re.search(r'^set ::so::volts "([^"]+)"', deck, re.M).group(1))


def unit_of(name):
    """Design unit of a hierarchical instance name, or None for a name that the flow made up."""
    parts = name.split('.')
    if parts[0] == 'u_core' and len(parts) > 2 and parts[1] in ('u_pipe0', 'u_pipe1'):
        pipe = parts[1][-1]
        if parts[2] in RING_UNITS:
            return f'pipe{pipe} event ring'
        if parts[2] in PIPE_UNITS:
            return f'pipe{pipe} {parts[2][2:]}'
        return f'pipe{pipe} other'
    if parts[0] == 'u_core' and len(parts) > 2:
        return 'evt_builder' if parts[1] == 'u_evt' else f'core {parts[1][2:]}'
    if parts[0] == 'u_core':
        return 'core top'
    if len(parts) > 1:
        return 'chip top'
    return None


def grid_image(x, y, values, box, pixels):
    """Bin scattered node values into a pixel grid over box (x0, y0, x1, y1), worst value per pixel."""
    x0, y0, x1, y1 = box
    scale = pixels / max(x1 - x0, y1 - y0)
    width, height = int(round((x1 - x0) * scale)), int(round((y1 - y0) * scale))
    columns = np.clip(((x - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(((y1 - y) * scale).astype(int), 0, height - 1)
    flat = np.full(height * width, -np.inf)
    np.maximum.at(flat, rows * width + columns, values)
    image = flat.reshape(height, width)
    image[np.isinf(image)] = np.nan
    return image, scale
